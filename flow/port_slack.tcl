# ==========================================================================
# port_slack.tcl  Worst slack of each port group at one corner
# ==========================================================================

# Setup at the slow corner or hold at the fast corner, one corner a
# session, on a sign-off run's exported layout and its extraction, in
# functional mode at the core period that CORE_PERIOD_PS gives.

source flow/setup.tcl
source flow/corners.tcl

set corner $::env(CORNER)
read_corners $corner
read_db $::env(INPUT_DB)
read_slvt_views
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(INPUT_SPEF)] 1]
read_spef $::env(INPUT_SPEF)
sta::set_path_divider /
read_built_constraints constraints/pfu_func.sdc

set check [expr {$corner eq "slow" ? "max" : "min"}]
set groups {
  "Sampler inputs"        from {smp*_valid smp*_record*}
  "Sampler ready outputs" to   {smp*_ready}
  "Hub inputs"            from {hub_rx_valid hub_rx_data* hub_tx_credit}
  "Hub outputs"           to   {hub_tx_valid hub_tx_kind hub_tx_index* hub_tx_data* hub_rx_credit}
  "Scan inputs"           from {scan_en scan_in*}
  "Scan outputs"          to   {scan_out*}
}

# Inputs that the specification ignores start no path and are skipped
foreach {name side patterns} $groups {
  set ports [get_ports $patterns]
  set paths [find_timing_paths -$side $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "port_slack: no $check path $side $name"
  }
  set path [lindex $paths 0]
  set pin [get_full_name [get_property $path [expr {$side eq "from" ? "startpoint" : "endpoint"}]]]
  puts [format "port_slack: %-22s %-5s %s %+7.1f ps  %s" $name $corner \
    [expr {$check eq "max" ? "setup" : "hold "}] [get_property $path slack] $pin]
}
