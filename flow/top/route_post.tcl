# timing on the routed design, by the layout tool's own repair where the make include names it
if {[info exists ::env(TOP_ROUTE_REPAIR)]} {
  source $::env(TOP_ROUTE_REPAIR)
}
