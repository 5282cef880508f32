source flow/config.tcl
set flow_corners {typical}
set ::clock_tree_built 1

load_stage 9_finish
source [settings_file route.tcl]
read_spef $build/final.spef

# static drop at the typical corner, each rail fed over its block pins
set_power_activity -global -activity $ir_activity
report_power > $build/9_finish.power.rpt
foreach {net volts} [list $power_net $supply_voltage $ground_net 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -source_type FULL -voltage_file $build/9_finish.ir_$net.csv
}
