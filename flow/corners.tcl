# ==========================================================================
# corners.tcl  Slow and fast corner views after placement
# ==========================================================================

set corner_tags {slow SS fast FF typical TT}

# Every corner gets both cell flavours of placement, the SLVT cells that
# only timing repair may use, and both macro views. The macros have a
# typical view alone, so the same file stands in at each corner under the
# wider derate that the constraints give it.
proc read_corners {corners} {
  global lib_dir corner_tags
  suppress_message STA 1212
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt {R L SL} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  }
}

# The placed database holds the RVT and LVT masters only
proc read_slvt_views {} {
  global platform
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
}

# Constraints once the trees stand: port budgets then count from the mean
# arrival at the port registers, and every clock is propagated.
proc read_built_constraints {file} {
  set ::clock_tree_built 1
  read_constraints $file
  set_propagated_clock [all_clocks]
}
