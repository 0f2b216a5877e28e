// Multiplies every electrode's correlation vector by the inverse matrix, a group of lanes at a time.
module decorrelator #(
  parameter int MAC_LANES = 6
) (
  input  logic         clk,
  input  logic         core_clk,
  input  logic         clock_enable,  // enable of the gate that drives clk
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,
  input  logic         start,
  input  logic [2:0]   xshift,
  output logic         x_done,
  output logic         done,

  output logic         proc_rd_en,
  output logic [7:0]   proc_rd_addr,
  input  logic [319:0] proc_rd_data,

  output logic         coef_req,
  output logic [3:0]   coef_pen,
  output logic [3:0]   coef_col,
  input  logic [15:0]  coef,
  input  logic [3:0]   coef_xsel,

  output logic         out_valid,
  output logic [3:0]   out_pen,
  output logic [7:0]   out_elec,
  output logic [15:0]  out_y
);

  localparam int LANE_BITS = $clog2(MAC_LANES + 1);
  localparam logic [LANE_BITS-1:0] LANES = LANE_BITS'(MAC_LANES);

  logic                 run_q;
  logic                 loading_q;
  logic [LANE_BITS-1:0] lane_q;     // lane being loaded
  logic [7:0]           mac_q;      // pen and column of the coefficient
  logic                 axis_q;
  logic [4:0]           group_q;
  logic [LANE_BITS-1:0] count;      // lanes holding an electrode
  logic [7:0]           base;       // first electrode of the group

  logic [7:0]           axis_offset;
  logic                 axis_last_group;

  // lanes holding an electrode in a group of an axis
  function automatic logic [LANE_BITS-1:0] group_lanes(input logic [4:0] group);
    logic [7:0] left;
    left = 8'd128 - 8'(group * MAC_LANES);
    return (left >= 8'(MAC_LANES)) ? LANES : left[LANE_BITS-1:0];
  endfunction

  // GROUP BOUNDS
  assign axis_offset     = 8'(group_q * MAC_LANES);
  assign base            = {axis_q, axis_offset[6:0]};
  assign axis_last_group = (axis_offset + 8'(MAC_LANES) >= 8'd128);
  assign count           = group_lanes(group_q);

  // LOAD AND COEFFICIENT REQUESTS
  assign proc_rd_en   = run_q && loading_q && (lane_q < count);
  assign proc_rd_addr = base + 8'(lane_q);
  assign coef_req     = run_q && !loading_q;
  assign coef_pen     = mac_q[7:4];
  assign coef_col     = mac_q[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      loading_q <= 1'b0;
      lane_q    <= '0;
      mac_q     <= '0;
      axis_q    <= 1'b0;
      group_q   <= '0;
    end else if (init) begin
      run_q <= 1'b0;
    end else if (start) begin
      run_q     <= 1'b1;
      loading_q <= 1'b1;
      lane_q    <= '0;
      mac_q     <= '0;
      axis_q    <= 1'b0;
      group_q   <= '0;
    end else if (run_q) begin
      if (loading_q) begin
        lane_q <= lane_q + 1'b1;
        if (lane_q == LANES - 1'b1)
          loading_q <= 1'b0;
      end else begin
        mac_q <= mac_q + 8'd1;
        if (mac_q == 8'd255) begin
          loading_q <= 1'b1;
          lane_q    <= '0;
          if (axis_last_group) begin
            axis_q  <= 1'b1;
            group_q <= '0;
            if (axis_q)
              run_q <= 1'b0;
          end else begin
            group_q <= group_q + 5'd1;
          end
        end
      end
    end
  end

  // REQUEST TAGS
  // The second load stage is decoded into one register a lane, because a
  // lane's vector is written through a clock gate that samples its enable at
  // the falling edge.
  logic                 load_pipe_q;
  logic [LANE_BITS-1:0] load_lane_q;
  logic [MAC_LANES-1:0] lane_load_q;
  logic [1:0]           coef_pipe_q;
  logic [1:0]           coef_first_q, coef_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe_q  <= 1'b0;
      load_lane_q  <= '0;
      lane_load_q  <= '0;
      coef_pipe_q  <= '0;
      coef_first_q <= '0;
      coef_last_q  <= '0;
    end else if (init || start) begin
      load_pipe_q <= 1'b0;
      lane_load_q <= '0;
      coef_pipe_q <= '0;
    end else begin
      load_pipe_q  <= proc_rd_en;
      load_lane_q  <= lane_q;
      for (int k = 0; k < MAC_LANES; k++)
        lane_load_q[k] <= load_pipe_q && (load_lane_q == LANE_BITS'(k));
      coef_pipe_q  <= {coef_pipe_q[0], coef_req};
      coef_first_q <= {coef_first_q[0], mac_q[3:0] == 4'd0};
      coef_last_q  <= {coef_last_q[0], mac_q[3:0] == 4'd15};
    end
  end

  // ACCUMULATOR SCALING
  logic [255:0] load_x;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [19:0] shifted;
      shifted = $signed(proc_rd_data[20*j +: 20]) >>> xshift;
      if (shifted > 20'sd32767)
        load_x[16*j +: 16] = 16'h7fff;
      else if (shifted < -20'sd32768)
        load_x[16*j +: 16] = 16'h8000;
      else
        load_x[16*j +: 16] = shifted[15:0];
    end
  end

  // LANES
  logic [MAC_LANES-1:0] lane_y_valid;
  logic [15:0]          lane_y [MAC_LANES];

  for (genvar k = 0; k < MAC_LANES; k++) begin : g_lane
    mac_lane u_lane (
      .clk          (clk),
      .core_clk     (core_clk),
      .clock_enable (clock_enable),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clear        (init || start),
      .load         (lane_load_q[k]),
      .load_x       (load_x),
      .coef_valid   (coef_pipe_q[1]),
      .coef_first   (coef_first_q[1]),
      .coef_last    (coef_last_q[1]),
      .coef         (coef),
      .coef_xsel    (coef_xsel),
      .y_valid      (lane_y_valid[k]),
      .y            (lane_y[k])
    );
  end

  // RESULT ORDER
  // Results of a pen appear six cycles after its last coefficient request and stay for 16 cycles, so one
  // record of the group taken at that request covers the whole emission.
  logic [3:0]           result_pen_q;
  logic                 result_axis_q;
  logic [4:0]           result_group_q;
  logic [7:0]           result_offset;
  logic [LANE_BITS-1:0] result_count;
  logic                 result_x_last_q;
  logic                 result_y_last_q;
  logic                 emit_q;
  logic [LANE_BITS-1:0] emit_lane_q;
  logic                 x_done_q, done_q;
  logic                 x_done_due_q, done_due_q;

  always_ff @(posedge clk) begin
    if (coef_req && (mac_q[3:0] == 4'd15)) begin
      result_pen_q    <= mac_q[7:4];
      result_axis_q   <= axis_q;
      result_group_q  <= group_q;
      result_x_last_q <= !axis_q && axis_last_group && (mac_q[7:4] == 4'd15);
      result_y_last_q <= axis_q && axis_last_group && (mac_q[7:4] == 4'd15);
    end
  end

  assign result_offset = 8'(result_group_q * MAC_LANES) + 8'(emit_lane_q);
  assign result_count  = group_lanes(result_group_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_q       <= 1'b0;
      emit_lane_q  <= '0;
      out_valid    <= 1'b0;
      out_pen      <= '0;
      out_elec     <= '0;
      out_y        <= '0;
      x_done_due_q <= 1'b0;
      done_due_q   <= 1'b0;
      x_done_q     <= 1'b0;
      done_q       <= 1'b0;
    end else if (init || start) begin
      emit_q       <= 1'b0;
      out_valid    <= 1'b0;
      x_done_due_q <= 1'b0;
      done_due_q   <= 1'b0;
      x_done_q     <= 1'b0;
      done_q       <= 1'b0;
    end else begin
      out_valid <= emit_q;
      if (emit_q) begin
        out_pen  <= result_pen_q;
        out_elec <= {result_axis_q, result_offset[6:0]};
        out_y    <= lane_y[emit_lane_q];
      end

      x_done_due_q <= 1'b0;
      done_due_q   <= 1'b0;
      if (lane_y_valid[0]) begin
        emit_q      <= 1'b1;
        emit_lane_q <= '0;
      end else if (emit_q) begin
        emit_lane_q <= emit_lane_q + 1'b1;
        if (emit_lane_q == result_count - 1'b1) begin
          emit_q       <= 1'b0;
          x_done_due_q <= result_x_last_q;
          done_due_q   <= result_y_last_q;
        end
      end

      // one cycle after the last result
      x_done_q <= x_done_due_q;
      done_q   <= done_due_q;
    end
  end

  assign x_done = x_done_q;
  assign done   = done_q;

endmodule
