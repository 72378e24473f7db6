# Floorplan geometry of a test case. Lengths in um.
set TOP_G_die_w 625.3740
set TOP_G_die_h 182.5200
