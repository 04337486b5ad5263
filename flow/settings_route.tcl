# capim_td settings of the clock tree, routing, fill and bump stages

# Clock gates and tree
set gate_fanout 24
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set bank_clock_lead 40.0
set bank_clock_buffer BUFx4_ASAP7_75t_L
set bank_buffer_delay 25.0
set hold_margin 5.0

# Routing and fill
set routing_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# Bump array over the M9 straps
set bump_pitch 40.0
set bump_pad 12.0
