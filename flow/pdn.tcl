source flow/config.tcl

load_stage 1_floorplan
set block [ord::get_db_block]

source [settings_file pdn.tcl]
pdngen

# a settings file may give a check of its own grid
if {[llength [info procs check_grid]] > 0} {
    check_grid
}

connect_supplies
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
save_stage 2_pdn
