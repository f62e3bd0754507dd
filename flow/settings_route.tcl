set fast_libs [corner_libs FF]
set hooks_dir [expr {[info exists ::env(HOOKS_DIR)] ? $::env(HOOKS_DIR) : "tools/hooks"}]
set rc_rules $platform_dir/rcx_patterns.rules
set other_threads 4

# port buffers
# every input has a minimum delay of 0 at the flops' mean clock arrival, and
# a port register clocked late by the tree misses hold by up to 35 ps at the
# fast corner; a delay cell as the input buffer takes that where a plain
# buffer would need three more cells behind it. Outputs take an LVT buffer,
# since the one that the resizer picks by itself is SLVT
set input_buffer HB4xp67_ASAP7_75t_L
set output_buffer BUFx2_ASAP7_75t_L

# clock tree
# LVT only, as the flops are; the platform's clock wire value is that of the
# thin layers, and the tree is routed on M5 and above, so it is estimated on M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set macro_clock_pin clk
set macro_clock_buffer BUFx4_ASAP7_75t_L
# macros are clocked this far ahead of the flops' mean at the slow corner,
# from a free clock net within the reach, through a buffer and wire of about
# these delays
set macro_clock_lead 40
set macro_clock_reach 70
set macro_buffer_delay 20
set macro_wire_delay 0.3
# a macro later than its aim by the tolerance moves one tree level up, for at
# most this many rounds
set macro_clock_tolerance 12
set macro_clock_rounds 4

# repair after the tree, in ps
# every fakeram input asks for 50 ps of hold at each corner, so hold repair
# may add up to a fifth of the design in buffers
set cts_setup_margin 10
set cts_hold_margin 3
set hold_buffer_percent 20
# the platform bars every xp cell, the delay cells too; hold repair takes them
# back, since one delay cell stands for three or four buffers
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_threads 8
# M6 is the only horizontal layer over the keep-out, and it overflowed along
# the keep-out's east edge even at 5% in reserve, so it keeps none
set route_layer_adjustment {M2 0.25 M3 0.25 M4 0.20 M5 0.20 M6 0.0 M7 0.15}
set route_setup_margin 5
set route_hold_margin 5
set route_end_iterations 64
set route_congestion_iterations 100

# finishing
# each flavour's own, since a gap is filled to match the implant beside it
set filler_masters {}
foreach vt $vt_flavors {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${filler}_ASAP7_75t_$vt
  }
}

# views, one corner a session
set view_corners {SS TT FF}

# hooks
# a file of the router's own commands is sourced at each named point where
# one exists, so the stages run without them on another router
proc run_hook {name} {
  set path $::hooks_dir/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}
