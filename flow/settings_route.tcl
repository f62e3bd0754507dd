set fast_libs [corner_libs FF]
set hooks_dir [expr {[info exists ::env(HOOKS_DIR)] ? $::env(HOOKS_DIR) : "tools/hooks"}]
set rc_rules $platform_dir/rcx_patterns.rules
set other_threads 4

# port buffers
# every input has a minimum delay of 0 at the flops' mean clock arrival, so a
# port register that the tree clocks late misses hold by up to 35 ps at the
# fast corner; a delay cell as the input buffer covers that where a plain
# buffer needs three more cells behind it. outputs get an LVT buffer, since
# the resizer's own choice is SLVT
set input_buffer HB4xp67_ASAP7_75t_L
set output_buffer BUFx2_ASAP7_75t_L

# clock tree
# LVT only, as the flops are. the tree's wires lie on M4 to M7, where the
# platform's clock value of 51 ohm/um is far too high, so they are estimated
# as M5 (19 ohm/um)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
# a level may replace the builder's tree of clk_core above the gates by a
# trunk of its own (flow/clock_trunk.tcl)
set clock_trunk 0
# a level with a second pipeline gate, whose enable starts at flops alone,
# names it here; the trunk's copies in the tiles without registers of the
# first gate take it, and the copies near the header inputs the first one
set trunk_held_gate_pattern ""
# gated flops are split, clock by clock, into regions of at most this many
# flops, each under a clock buffer of its own, keeping together the flops of
# a chain of copies whose links are within the reach (um); each gate gets a
# clone for its flops in a region, at most this many a clone, which it drives
# without a tree. a limit of 0 keeps every gate as the RTL has it, with a tree
# of its own. at the peak load every clone switches its 2.3 fF clock pin and
# its own latch in every cycle; regions of 256 flops rather than 128 took 426
# clones and 1.5 mW out, and regions of 512 cost the slack of the SRAM reads
set clock_gate_pattern ICG*
set gate_region_limit 256
set copy_link_reach 20
set gate_clone_limit 32
# clones are the first gate of the list. after the tree, a clone whose clock
# pins' slew exceeds the aim (ps, slow corner, placement estimate) takes the
# next one; the aim keeps about 10% of sign-off's 60 ps at the typical corner
# in hand after routing
set gate_clone_masters {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L}
set clone_slew_aim 66
set region_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_pin clk
set macro_clock_buffer BUFx4_ASAP7_75t_L
# a level may add a buffer this far west of each macro's clock pin (um), which
# the feed's buffer then drives; the released level has none
set macro_pin_buffer {}
set macro_pin_buffer_offset 2.0
# macros are clocked this far ahead of the flops' mean at the slow corner,
# from a free clock net within the reach, through a buffer and wire of about
# these delays; the buffer drives the macro's 25 fF clock pin, so it is slow.
# with the ranks below the pipeline gate, the free tree is sparse, hence the
# long reach
set macro_clock_lead 90
set macro_clock_reach 130
set macro_buffer_delay 55
set macro_wire_delay 0.75
# a macro off its aim by the tolerance chooses its feed again, for at most
# this many rounds
set macro_clock_tolerance 12
set macro_clock_rounds 4

# repair after the tree, in ps
# the scan chains' links between gated branches take about half a hold
# buffer a flop, more than the repair's usual cap
set cts_setup_margin 10
set cts_hold_margin 3
set hold_buffer_percent 20
# the platform bars every xp cell, the delay cells too, which the input
# buffers and hold repair take back
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_threads 8
# M6 is the only horizontal layer over the keep-out, and it overflowed along
# the keep-out's east edge even at 5% in reserve, so it keeps none
set route_layer_adjustment {M2 0.25 M3 0.25 M4 0.20 M5 0.20 M6 0.0 M7 0.15}
set route_setup_margin 5
# sign-off's extraction reads hold up to 8 ps below the flow's at FF, on the
# scan inputs' first links, so routed hold keeps 10 ps
set route_hold_margin 10
# repair on global routes may also pad ends that meet the margin, which takes
# setup slack from them; the repair on extracted wires mends what then misses
set route_hold_padding 1
# percent of the slew limit that repair on global routes keeps in hand
set route_slew_margin 40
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

# the level replaces any of these too
source flow/levels/$top.tcl
