# settings of the layout tool itself, where the make include names a file of them
if {[info exists ::env(SLICE_LAYOUT_SETTINGS)]} {
  source $::env(SLICE_LAYOUT_SETTINGS)
}
