# capim_td settings of the clock tree, routing, fill and bump stages

# Clock gates and tree
set gate_fanout 24
set gate_span 80.0
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set bank_clock_lead 40.0
set bank_clock_buffer BUFx4_ASAP7_75t_L
set bank_buffer_delay 25.0
# A 10 ps hold margin from the tree onwards cost 4,294 delay cells at the tree alone, and the
# routed database was 9.4 ps short at 9 endpoints with 5 ps, which the ECO mends.
set hold_margin 5.0

# Repair on the routed database aims just above zero, to touch as few routed nets as it can.
set eco_margin 5.0

# Routing and fill
# The router's memory follows the routed share of the design, not its threads: at half of the
# first iteration it held 38.7 GB on 10 threads and 39.5 GB on 14, which got there 1.33 times
# faster (11:53 against 8:55).
set route_threads 14
# Capacity held back from global routing on each layer. With 0.25 everywhere, M3 was 62% used
# and M7 9%, and the first detailed route's violations lay mostly on M2 and M3.
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.15 M7 0.15}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# Bump array over the M9 straps
set bump_pitch 40.0
set bump_pad 12.0
