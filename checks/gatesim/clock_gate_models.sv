// Clock gate cell models

// Define one clock gate
// The Liberty gives these cells as a statetable, which read_liberty does not
// read. The latch is open while CLK is low, so an enable that changes after the
// rising edge reaches GCLK only at the next one.
`define HBU_CLOCK_GATE(name) \
module name ( \
  input  logic CLK, \
  input  logic ENA, \
  input  logic SE, \
  output logic GCLK \
); \
  logic enable_latch; \
  always_latch begin \
    if (!CLK) enable_latch = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`HBU_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`HBU_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`HBU_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`HBU_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)

`HBU_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`HBU_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)
