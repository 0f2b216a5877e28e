module jtag_host (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  wire  tdo
);

  int      unknown_tdo = 0;                 // samples of tdo in a shift state that were not 0 or 1
  realtime update_time = 0.0;               // last entry into Update-DR

  initial begin
    tms = 1'b0;
    tdi = 1'b0;
  end

  // One tck cycle: tms and tdi change after the falling edge, tdo is taken at the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, input bit shifting, output logic tdo_value);
    @(negedge tck);
    #5;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (shifting && $isunknown(tdo))
      unknown_tdo++;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles)
      step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    logic unused;
    repeat (5)
      step(1'b1, 1'b0, 1'b0, unused);
    step(1'b0, 1'b0, 1'b0, unused);
  endtask

  // SCANS
  // Both start and end in Run-Test/Idle.
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, 1'b0, unused);
    step(1'b1, 1'b0, 1'b0, unused);
    step(1'b0, 1'b0, 1'b0, unused);
    step(1'b0, 1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      step(i == 3, instruction[i], 1'b1, captured[i]);
    step(1'b1, 1'b0, 1'b0, unused);
    step(1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic dr_scan(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    step(1'b1, 1'b0, 1'b0, unused);
    step(1'b0, 1'b0, 1'b0, unused);
    step(1'b0, 1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++)
      step(i == length - 1, data_in[i], 1'b1, data_out[i]);
    step(1'b1, 1'b0, 1'b0, unused);
    update_time = $realtime;
    step(1'b0, 1'b0, 1'b0, unused);
  endtask

endmodule
