# The partition's share of the static drop is 0.4% of the supply (about
# 2.5 mV at 0.63 V); with feed points on every M6 strap the longest path is
# half an M5 pitch on the rails and half an M6 pitch on M5. The M5 offset,
# 1.464 um, puts a VSS/VDD pair at x = 9.56/9.76 um, just inside the first
# row beside the west macro column (rows start at 9.36 um, after the halo),
# and another at 60.86/61.06 um, just inside the last row before the east
# column: a pair inside the halo, where there are no rails, leaves cells at
# the end of rail stubs (runs/lane_grid_ir.rst). The straps stay inside
# the core, which stops 1.08 um short of the north and south edges, so they
# never touch the signal pins there.

namespace eval mdaq_lane_pdn {
  proc build {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect

    set_voltage_domain -name CORE -power VDD -ground VSS

    # M1 and M2 rails on the cells' supply pins; M5 straps (VDD and VSS
    # pairs) and M6 straps, both at 2.7 um; M6 carries the lane's supply
    # pins, which the top joins from M7.
    define_pdn_grid -name lane -voltage_domains CORE -pins M6
    add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.464
    add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.8
    add_pdn_connect -grid lane -layers {M1 M2}
    add_pdn_connect -grid lane -layers {M2 M5}
    add_pdn_connect -grid lane -layers {M5 M6}

    # Macros: their M4 supply stripes join the M5 straps above them.
    define_pdn_grid -name macros -voltage_domains CORE -macro \
      -cells fakeregfile_128x64 -halo {0.0 0.0 0.0 0.0}
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

    pdngen
  }
}
