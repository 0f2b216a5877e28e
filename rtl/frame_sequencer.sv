// Runs the processing phases of a frame, the clearing of T and the MBIST hand-off.
module frame_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_end,
  input  logic        frame_valid,
  input  logic        mbist_halt_req,
  output logic        proc_halt_ack,
  input  logic        mbist_done,

  output logic        loop_start,
  input  logic        loop_done,
  output logic        mat_start,
  input  logic        mat_done,
  output logic        dec_start,
  input  logic        dec_done,
  input  logic        pos_done,
  output logic        publish,
  output logic        busy,
  output logic        dropped,
  output logic        init,

  output logic        t_req,
  output logic        t_we,
  output logic [5:0]  t_addr,
  output logic [63:0] t_wdata,
  input  logic        t_gnt,

  output logic        cg_mat_en,
  output logic        cg_dec_en,
  output logic        cg_pos_en
);

  typedef enum logic [2:0] {
    P_INIT,
    P_IDLE,
    P_LOOP,
    P_MATRIX,
    P_WINDOW,
    P_DECOR,
    P_PUBLISH,
    P_HALT
  } phase_t;

  // Decorrelation starts no earlier than this many cycles after frame_end, which keeps the
  // peak-power window in place when a short inversion finishes early.
  localparam logic [13:0] DECOR_EARLIEST = 14'd8192;

  phase_t      phase_q;
  phase_t      phase_next;
  logic [5:0]  clear_q;
  logic [13:0] elapsed_q;  // cycles since frame_end, saturating
  logic        dec_done_q;
  logic        dec_done_next;
  logic        accept;
  logic        window_open;

  assign accept      = (phase_q == P_IDLE) && frame_end && frame_valid && !mbist_halt_req;
  assign window_open = (elapsed_q >= DECOR_EARLIEST - 14'd1);

  // decorrelator finished within the current DECOR phase
  assign dec_done_next = (phase_q == P_DECOR) && (phase_next == P_DECOR) && (dec_done_q || dec_done);

  // NEXT PHASE
  // A halt request waits for the clearing of T to finish, so T never holds a partial clear.
  always_comb begin
    phase_next = phase_q;
    if (mbist_halt_req && (phase_q != P_HALT) && (phase_q != P_INIT)) begin
      phase_next = P_HALT;
    end else begin
      case (phase_q)
        P_INIT:    if (t_gnt && (clear_q == 6'd63)) phase_next = P_IDLE;
        P_IDLE:    if (accept) phase_next = loop_done ? P_MATRIX : P_LOOP;
        P_LOOP:    if (loop_done) phase_next = P_MATRIX;
        P_MATRIX:  if (mat_done) phase_next = window_open ? P_DECOR : P_WINDOW;
        P_WINDOW:  if (window_open) phase_next = P_DECOR;
        P_DECOR:   if (pos_done) phase_next = P_PUBLISH;
        P_PUBLISH: phase_next = P_IDLE;
        P_HALT:    if (mbist_done || !mbist_halt_req) phase_next = P_INIT;
        default:   phase_next = P_INIT;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= P_INIT;
      clear_q       <= '0;
      elapsed_q     <= '0;
      dec_done_q    <= 1'b0;
      mat_start     <= 1'b0;
      dec_start     <= 1'b0;
      proc_halt_ack <= 1'b0;
      cg_mat_en     <= 1'b1;
      cg_dec_en     <= 1'b1;
      cg_pos_en     <= 1'b1;
    end else begin
      phase_q <= phase_next;

      // T clearing
      if (phase_q == P_INIT && t_gnt)
        clear_q <= clear_q + 6'd1;
      if (phase_next == P_INIT && phase_q != P_INIT)
        clear_q <= '0;

      // window counter
      if (accept)
        elapsed_q <= 14'd1;
      else if (elapsed_q != 14'h3fff)
        elapsed_q <= elapsed_q + 14'd1;

      dec_done_q <= dec_done_next;

      // start pulses with the first cycle of their phase
      mat_start     <= (phase_next == P_MATRIX) && (phase_q != P_MATRIX);
      dec_start     <= (phase_next == P_DECOR) && (phase_q != P_DECOR);
      proc_halt_ack <= (phase_next == P_HALT);

      // clock gates
      cg_mat_en <= (phase_next == P_INIT) || (phase_next == P_MATRIX) || ((phase_next == P_DECOR) && !dec_done_next);
      cg_dec_en <= (phase_next == P_INIT) || ((phase_next == P_DECOR) && !dec_done_next);
      cg_pos_en <= (phase_next == P_INIT) || (phase_next == P_DECOR);
    end
  end

  // OUTPUTS
  assign loop_start = accept;
  assign dropped    = frame_end && frame_valid && busy;
  assign busy       = (phase_q == P_LOOP) || (phase_q == P_MATRIX) || (phase_q == P_WINDOW)
                      || (phase_q == P_DECOR) || (phase_q == P_PUBLISH);
  assign publish    = (phase_q == P_PUBLISH);
  assign init       = (phase_q == P_INIT);

  assign t_req   = (phase_q == P_INIT);
  assign t_we    = 1'b1;
  assign t_addr  = clear_q;
  assign t_wdata = '0;

  // ASSERTIONS

  // Decorrelation starts 8,192 to 10,424 cycles after frame_end. The bench
  // marks the peak-power window from those bounds, so a phase before it that
  // runs longer would move the burst out of the window.
  localparam logic [13:0] DECOR_LATEST = 14'd10424;

  property decor_start_window;
    @(posedge clk) disable iff (!rst_n)
      dec_start |-> elapsed_q >= DECOR_EARLIEST && elapsed_q <= DECOR_LATEST;
  endproperty

  assert property (decor_start_window);

endmodule
