# four extractors and ten srams

# the core fixed at RTL freeze: 8,295 um2 of cells and SRAMs at 46% and 1.2:1,
# plus the keep-out, rounded to whole sites and rows
set frozen_core {148.77 123.93}
