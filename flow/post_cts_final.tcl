# ====================================================================
# post_cts_final.tcl
# Port buffers held, then the base tree hook
# ====================================================================

# In the final revision the timing repair of the base hook removed the
# buffer that the pre-tree hook had put on scan_in[7], which left the port
# wired straight to a scan flip-flop. The port buffers are therefore held
# against removal and resizing before the repairs run.
set port_buffers [get_cells port_buffer*]
if {[llength $port_buffers] == 0} {
  error "post_cts_final: no port buffer found"
}
set_dont_touch $port_buffers
puts "post_cts_final: [llength $port_buffers] port buffers held"

source [file join [file dirname [info script]] post_cts.tcl]
