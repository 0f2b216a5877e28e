// March C- controller that tests all twelve macros in parallel.
module mbist (
  input  logic         clk,             // free-running core clock
  input  logic         gclk,            // gated core clock
  input  logic         rst_n,
  input  logic         start,           // tck domain level
  output logic         clock_enable,

  // halt handshake
  output logic         halt_req,
  input  logic         halt_ack,
  output logic         hold,            // functional ports blocked
  output logic         release_pulse,

  // macro test ports
  output logic         bist_en,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [11:0]  bist_men,
  output logic [639:0] bist_din_bank,   // A0 to A4, B0 to B4
  output logic [31:0]  bist_din_m,
  output logic [63:0]  bist_din_t,
  input  logic [639:0] dout_bank,
  input  logic [31:0]  dout_m,
  input  logic [63:0]  dout_t,

  output logic [125:0] status,
  output logic         done,
  output logic         running,         // busy, a cycle late on the free clock
  output logic         start_ack
);

  // START DETECTION

  logic busy;
  logic start_sync;
  logic start_last;
  logic start_pending;
  logic take;

  // The synchronizer and the edge register leave rst_n at 1, so a start level
  // that the TAP still holds across rst_n is no edge and starts no run.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_sync)
  );

  typedef enum logic [2:0] {
    IDLE,
    HALT,
    ENTER,
    RUN,
    EXIT
  } state_t;

  state_t state;

  assign take = start_pending && state == IDLE;

  // Kept on the free clock so that a start is seen while the gated clock is off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_last    <= 1'b1;
      start_pending <= 1'b0;
    end else begin
      start_last <= start_sync;
      if (start_sync && !start_last && !busy)
        start_pending <= 1'b1;
      else if (take)
        start_pending <= 1'b0;
    end
  end

  assign clock_enable = busy || release_pulse || start_pending;

  // HANDSHAKE TO THE TAP

  // The TAP synchronizes each bit on its own, so each changes a cycle after
  // the one it must not overtake: running after done, the acknowledge after
  // running. The acknowledge leaves rst_n high, because rst_n drops any start
  // that the TAP still waits for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      start_ack <= 1'b1;
    end else begin
      running   <= busy;
      start_ack <= start_sync && (start_ack || running);
    end
  end

  // MARCH SEQUENCER

  logic [1:0] background;
  logic [2:0] element;
  logic       second;
  logic [1:0] step;

  logic paired;
  logic descending;
  logic op_write;
  logic op_value;
  logic last_addr;
  logic last_op;

  assign paired     = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign op_write   = element == 3'd0 || second;
  assign last_addr  = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign last_op    = (!paired || second) && last_addr;

  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 the reverse
  always_comb begin
    case (element)
      3'd1, 3'd3: op_value = second;
      3'd2, 3'd4: op_value = !second;
      default:    op_value = 1'b0;
    endcase
  end

  logic operation;

  assign operation = state == RUN;
  assign bist_wen  = operation && op_write;
  assign bist_ren  = operation && !op_write;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      step          <= 2'd0;
      background    <= 2'd0;
      element       <= 3'd0;
      second        <= 1'b0;
      bist_addr     <= 8'd0;
      bist_en       <= 1'b0;
      hold          <= 1'b0;
      halt_req      <= 1'b0;
      busy          <= 1'b0;
      done          <= 1'b0;
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            halt_req   <= 1'b1;
            background <= 2'd0;
            element    <= 3'd0;
            second     <= 1'b0;
            bist_addr  <= 8'd0;
            state      <= HALT;
          end
        end

        HALT: begin
          if (halt_ack) begin
            hold  <= 1'b1;
            step  <= 2'd0;
            state <= ENTER;
          end
        end

        // One idle cycle on each side of the rise of bist_en
        ENTER: begin
          step <= step + 2'd1;
          if (step == 2'd0)
            bist_en <= 1'b1;
          if (step == 2'd2)
            state <= RUN;
        end

        RUN: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_addr) begin
              bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
            end else if (element == 3'd5) begin
              element    <= 3'd0;
              background <= background + 2'd1;
              bist_addr  <= 8'd0;
            end else begin
              element   <= element + 3'd1;
              bist_addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end

          if (last_op && element == 3'd5 && background == 2'd3) begin
            step  <= 2'd0;
            state <= EXIT;
          end
        end

        // The same idle cycles around the fall of bist_en, and the last
        // read is compared in the cycle of the fall.
        EXIT: begin
          step <= step + 2'd1;
          if (step == 2'd0)
            bist_en <= 1'b0;
          if (step == 2'd2) begin
            hold          <= 1'b0;
            halt_req      <= 1'b0;
            busy          <= 1'b0;
            done          <= 1'b1;
            release_pulse <= 1'b1;
            state         <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // COMPARE PIPELINE

  logic       compare_1;
  logic [7:0] compare_addr_1;
  logic       compare_value_1;
  logic [1:0] compare_background_1;
  logic       compare_2;
  logic [7:0] compare_addr_2;
  logic       compare_value_2;
  logic [1:0] compare_background_2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      compare_1 <= 1'b0;
      compare_2 <= 1'b0;
    end else begin
      compare_1 <= bist_ren;
      compare_2 <= compare_1;
    end
  end

  always_ff @(posedge gclk) begin
    compare_addr_1       <= bist_addr;
    compare_value_1      <= op_value;
    compare_background_1 <= background;
    compare_addr_2       <= compare_addr_1;
    compare_value_2      <= compare_value_1;
    compare_background_2 <= compare_background_1;
  end

  // COLLARS

  logic [11:0] fail;
  logic [95:0] fail_addr;

  for (genvar macro = 0; macro < 10; macro++) begin : g_bank
    mbist_collar #(.WIDTH(64), .WORDS(256)) u_collar (
      .clk                (gclk),
      .rst_n              (rst_n),
      .clear              (take),
      .background         (background),
      .men                (operation),
      .addr               (bist_addr),
      .value              (op_value),
      .compare            (compare_2),
      .compare_addr       (compare_addr_2),
      .compare_value      (compare_value_2),
      .compare_background (compare_background_2),
      .dout               (dout_bank[64*macro +: 64]),
      .bist_men           (bist_men[macro]),
      .bist_din           (bist_din_bank[64*macro +: 64]),
      .fail               (fail[macro]),
      .fail_addr          (fail_addr[8*macro +: 8])
    );
  end

  mbist_collar #(.WIDTH(32), .WORDS(256)) u_collar_m (
    .clk                (gclk),
    .rst_n              (rst_n),
    .clear              (take),
    .background         (background),
    .men                (operation),
    .addr               (bist_addr),
    .value              (op_value),
    .compare            (compare_2),
    .compare_addr       (compare_addr_2),
    .compare_value      (compare_value_2),
    .compare_background (compare_background_2),
    .dout               (dout_m),
    .bist_men           (bist_men[10]),
    .bist_din           (bist_din_m),
    .fail               (fail[10]),
    .fail_addr          (fail_addr[87:80])
  );

  mbist_collar #(.WIDTH(64), .WORDS(64)) u_collar_t (
    .clk                (gclk),
    .rst_n              (rst_n),
    .clear              (take),
    .background         (background),
    .men                (operation),
    .addr               (bist_addr),
    .value              (op_value),
    .compare            (compare_2),
    .compare_addr       (compare_addr_2),
    .compare_value      (compare_value_2),
    .compare_background (compare_background_2),
    .dout               (dout_t),
    .bist_men           (bist_men[11]),
    .bist_din           (bist_din_t),
    .fail               (fail[11]),
    .fail_addr          (fail_addr[95:88])
  );

  // RUN LENGTH

  logic [15:0] run_length;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      run_length <= 16'd0;
    else if (take)
      run_length <= 16'd0;
    else if (busy && run_length != 16'hFFFF)
      run_length <= run_length + 16'd1;
  end

  assign status = {run_length, fail_addr, fail, busy, done};

endmodule
