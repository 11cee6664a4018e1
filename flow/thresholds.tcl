# ==========================================================================
# thresholds.tcl  Threshold flavours of one cell footprint
# ==========================================================================

# The next faster flavour of a master: RVT to LVT, LVT to SLVT
proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return ${stem}SL
  }
  return ""
}

# The RVT flavour of an LVT or SLVT master
proc rvt_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    return ""
  }
  return ${stem}R
}
