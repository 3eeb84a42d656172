# THE ROUTER'S ALLOCATOR
# Run by the flow's detailed-routing step before the router starts
# (PRE_DETAIL_ROUTE_TCL in flow/config.mk). flow/flow.mk starts that step
# with ROUTE_ALLOCATOR (jemalloc) preloaded, since with the C library's
# allocator the router on its 12 threads outgrows a machine of 47.2 GiB
# without swap (flow/flow.mk, "MEMORY FOR DETAILED ROUTING"). The loader only
# warns when a preloaded library is missing and goes on with the C library's
# allocator, so this step reads the session's own memory map and stops the
# stage unless the allocator is in it.
if { ![info exists ::env(ROUTE_ALLOCATOR)] || $::env(ROUTE_ALLOCATOR) eq "" } {
  error "route allocator: ROUTE_ALLOCATOR is not set; flow/flow.mk sets it for detailed routing"
}
set route_allocator [file tail $::env(ROUTE_ALLOCATOR)]
set route_maps_file [open /proc/[pid]/maps r]
set route_maps [read $route_maps_file]
close $route_maps_file
set route_mapped 0
foreach line [split $route_maps "\n"] {
  if { [file tail [lindex $line end]] eq $route_allocator } {
    set route_mapped 1
    break
  }
}
if { !$route_mapped } {
  error "route allocator: $route_allocator is not mapped in this session (LD_PRELOAD '[expr {[info exists ::env(LD_PRELOAD)] ? $::env(LD_PRELOAD) : {}}]'), so the router would run with the C library's allocator"
}
puts "route allocator: $route_allocator mapped in session [pid]"
