# Timing, repairs and reports aim at the sign-off command's reading of the layout.
set_signoff_aim
