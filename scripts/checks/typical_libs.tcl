# ============================================================================
# typical_libs.tcl : TT Liberty of the flow's cell flavours
# ============================================================================
# Sourced after flow/ldm/setup.tcl. Every library of the slow corner is
# replaced by its TT view, so the flavours and groups follow the setup.

set cell_libs(typical) {}
foreach lib $cell_libs(slow) {
  set typical [glob -nocomplain [regsub {_SS_nldm_[^/]*$} $lib {_TT_nldm_*}]]
  if {![llength $typical]} {
    error "no TT view of [file tail $lib]"
  }
  lappend cell_libs(typical) {*}$typical
}
