# At the normal effort the repair stopped 52 ps short with the 1.0 cells held and then
# resized 131 of them. At high effort it came within 16 ps and resized 15.
set_effort high
