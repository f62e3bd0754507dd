# six extractors and twelve srams

# the core fixed at RTL freeze: 8,581 um2 of cells and SRAMs at 46% and 1.2:1,
# plus the keep-out, rounded to whole sites and rows
set frozen_core {151.254 126.090}

# clock tree
# each macro's clock pin gets a buffer of its own beside it, so the pin sees a
# short net. the feed's buffer then drives the long wire to it, so it is
# stronger, and the two take about 20 ps more than the one
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_pin_buffer BUFx4_ASAP7_75t_L
set macro_buffer_delay 75

# repair
# padded hold ends took setup slack: on global routes two buffers went in after
# an extractor's rank 7 index adder, whose hold met by 24 ps at SS and 66 ps at
# FF without them, and made that template read the worst setup path (+36 ps)
set route_hold_padding 0
