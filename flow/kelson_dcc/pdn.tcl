add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails in the strips, M7 over the whole die, M8 and M9 on top
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
# The sign-off takes M7 to M9 at 0.4 ohm a square, so the straps above M7
# carry most of the drop to the partitions: at 1.6 um every 25 um the top
# dropped 3.78% of VDD at the writeback partition. The widest strap (2 um)
# at half the pitch took it to 1.94%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacked vias from the M2 rails to the M7 straps put their V6 cuts
# 34 nm apart, where the rules want 45: 91,030 markers in the sign-off's
# sample of the layout. The wider pitch holds for every cut of the stack.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' supply pins are their M6 straps. Vias from M7 need the
# wider cut pitch, or V6 spacing fails.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dcc_slice dcc_writeback} \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
