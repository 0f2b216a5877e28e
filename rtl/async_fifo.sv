// Dual-clock FIFO with Gray-coded pointers and first-word fall-through.
module async_fifo #(
  parameter int WIDTH = 15,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             we,
  input  logic [WIDTH-1:0] wdata,
  output logic             full,
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             re,
  output logic [WIDTH-1:0] rdata,
  output logic             empty
);

  localparam int ABITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ABITS:0] wbin;
  logic [ABITS:0] wgray;
  logic [ABITS:0] wbin_next;
  logic [ABITS:0] wgray_next;
  logic [ABITS:0] rgray_wclk;

  logic [ABITS:0] rbin;
  logic [ABITS:0] rgray;
  logic [ABITS:0] rbin_next;
  logic [ABITS:0] rgray_next;
  logic [ABITS:0] wgray_rclk;

  // WRITE SIDE

  assign wbin_next = wbin + {{ABITS{1'b0}}, we && !full};
  assign wgray_next = (wbin_next >> 1) ^ wbin_next;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wbin <= '0;
      wgray <= '0;
      full <= 1'b0;
    end else begin
      wbin <= wbin_next;
      wgray <= wgray_next;
      full <= wgray_next == {~rgray_wclk[ABITS:ABITS-1], rgray_wclk[ABITS-2:0]};
    end
  end

  always_ff @(posedge wclk) begin
    if (we && !full) begin
      storage[wbin[ABITS-1:0]] <= wdata;
    end
  end

  // POINTER CROSSINGS

  for (genvar i = 0; i <= ABITS; i++) begin : g_sync
    sync_bit u_sync_rptr (
      .clk   (wclk),
      .rst_n (wrst_n),
      .d     (rgray[i]),
      .q     (rgray_wclk[i])
    );

    sync_bit u_sync_wptr (
      .clk   (rclk),
      .rst_n (rrst_n),
      .d     (wgray[i]),
      .q     (wgray_rclk[i])
    );
  end

  // READ SIDE

  assign rbin_next = rbin + {{ABITS{1'b0}}, re && !empty};
  assign rgray_next = (rbin_next >> 1) ^ rbin_next;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rbin <= '0;
      rgray <= '0;
      empty <= 1'b1;
    end else begin
      rbin <= rbin_next;
      rgray <= rgray_next;
      empty <= rgray_next == wgray_rclk;
    end
  end

  // The entry under the read pointer was written at least two read clocks
  // before the pointer showed it, so it is read without a register.
  assign rdata = storage[rbin[ABITS-1:0]];

endmodule
