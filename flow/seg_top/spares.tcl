# seg_top spare cells

# Give each bank tile a cluster in its interface strip, the AHB-Lite slave
# and the time of day three each, and each histogram SRAM and pin group one,
# then cover every other register within 46 um, 4 um inside the bound,
# since legalization moves both
source [file join [file dirname [info script]] .. spare_cells.tcl]
set plan {--bound 46}
foreach bank {0 1 2 3 4 5 6 7} {
  lappend plan --tile tile$bank=u_bank${bank}_0.u_ram,u_bank${bank}_1.u_ram
}
lappend plan --unit {ahb=3=u_ahb_slave.*} --unit {tod=3=u_tod_counter.*,u_tod_distribution.*} \
  --pin-unit {hist=u_hist*.u_ram} --port-group {pin_ahb=ahb_*} --port-group {pin_sync=sync_*}
spare_stage core_clk {u_hist*.u_ram} $plan
