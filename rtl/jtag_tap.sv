// IEEE 1149.1 TAP with IDCODE and the MBIST start and status registers.
module jtag_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  output logic         mbist_start,
  input  logic         mbist_start_ack,
  input  logic         mbist_running,
  input  logic [125:0] mbist_status,
  input  logic         mbist_done
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1D160C01;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_START  = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  // CONTROLLER

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // MBIST STATUS QUALIFIER

  logic done_sync;
  logic running_sync;
  logic ack_sync;
  logic start_pending;
  logic status_valid;
  logic status_busy;

  sync_bit u_sync_done (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  sync_bit u_sync_running (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_running),
    .q     (running_sync)
  );

  sync_bit u_sync_ack (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_start_ack),
    .q     (ack_sync)
  );

  // After a start the old done is ignored until the core acknowledges the
  // start, which it does only after it has cleared done.
  assign status_valid = done_sync && !start_pending;
  assign status_busy  = start_pending || running_sync;

  // DATA REGISTERS

  logic [125:0] dr_shift;
  logic         start_update;

  assign start_update = state == UPDATE_DR && instruction == IR_MBIST_START && dr_shift[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {94'd0, IDCODE_VALUE};
        IR_MBIST_STATUS: dr_shift <= status_valid ? mbist_status : {124'd0, status_busy, 1'b0};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {94'd0, tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[125:1]};
        default:         dr_shift <= {125'd0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      start_pending <= 1'b0;
    else if (start_update)
      start_pending <= 1'b1;
    else if (ack_sync)
      start_pending <= 1'b0;
  end

  // MBIST START PULSE

  logic [1:0] start_count;

  // The start is a level held for four tck cycles rather than a toggle, so
  // a TAP reset can never look like a start request to the core.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
      start_count <= 2'd0;
    end else if (start_update) begin
      mbist_start <= 1'b1;
      start_count <= 2'd3;
    end else if (start_count != 2'd0) begin
      start_count <= start_count - 2'd1;
    end else begin
      mbist_start <= 1'b0;
    end
  end

  // TDO

  logic shifting;

  assign shifting = state == SHIFT_IR || state == SHIFT_DR;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= state == SHIFT_IR ? ir_shift[0] : dr_shift[0];
      tdo_en <= shifting;
    end
  end

endmodule
