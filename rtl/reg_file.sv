// Register map, SPI request handling, report copy lock and interrupt.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // SPI requests
  input  logic        req_toggle,
  input  logic        req_we,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        rsp_toggle,
  output logic [15:0] rsp_data,
  input  logic        cs_n,

  // configuration
  output logic        enable,
  output logic [2:0]  xshift,
  output logic [2:0]  gain,
  output logic        track,
  output logic [15:0] floor,
  output logic [95:0] code,
  output logic [6:0]  afe_value,
  output logic        soft_rst_n,

  // offset writes seen by the tracker
  output logic        offset_we,
  output logic [3:0]  offset_pen,
  output logic [13:0] offset_value,

  // status
  input  logic        err_a,
  input  logic        err_b,
  input  logic        overflow,
  input  logic        dropped,
  input  logic        busy,
  input  logic        mbist,

  // report copies
  input  logic        publish,
  input  logic        wr_start,
  output logic [1:0]  wr_copy,
  input  logic        init,

  // T requester
  output logic        t_req,
  output logic        t_we,
  output logic [5:0]  t_addr,
  output logic [63:0] t_wdata,
  input  logic        t_gnt,
  input  logic [63:0] t_rdata,

  output logic        irq
);

  localparam logic [15:0] DEVICE_ID = 16'h5D16;

  // Pen 0 in the low bits
  localparam logic [95:0] DEFAULT_CODES = {
    6'd59, 6'd58, 6'd51, 6'd50, 6'd43, 6'd42, 6'd35, 6'd34,
    6'd27, 6'd26, 6'd19, 6'd18, 6'd15, 6'd14, 6'd11, 6'd10
  };

  logic [5:0] code_reg [16];

  for (genvar pen = 0; pen < 16; pen++) begin : g_code
    assign code[6*pen +: 6] = code_reg[pen];
  end

  // SYNCHRONIZERS

  logic req_sync;
  logic cs_sync;

  sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_cs (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cs_n),
    .q     (cs_sync)
  );

  // REQUEST SEQUENCING

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    READ_WAIT,
    READ_DATA
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        cmd_we;
  logic [6:0]  cmd_addr;
  logic [15:0] cmd_wdata;

  logic is_offset;
  logic is_report;
  logic is_t_access;
  logic config_open;
  logic t_clearing;
  logic t_stale;
  logic init_q;

  assign is_offset   = cmd_addr[6:4] == 3'b010;
  assign is_report   = cmd_addr[6] && !cmd_we;
  assign is_t_access = is_report || is_offset;
  assign config_open = !enable && !busy;
  assign t_clearing  = t_stale || init;

  // T accesses
  logic t_write;
  logic t_read;
  logic t_drop;
  logic t_zero;
  logic t_wait;

  assign t_write = is_offset && cmd_we;
  assign t_read  = is_t_access && !cmd_we;
  assign t_drop  = t_write && (!config_open || mbist);
  assign t_zero  = t_read && (mbist || t_clearing);
  assign t_wait  = t_write && t_clearing;

  logic execute_register;
  logic execute_t;
  logic acknowledge;

  assign execute_register = state == EXECUTE && !is_t_access;
  assign execute_t        = state == EXECUTE && is_t_access && !t_drop && !t_zero && !t_wait;
  assign t_req            = execute_t;
  assign t_we             = t_write;

  assign acknowledge = execute_register
                    || (state == EXECUTE && is_t_access && (t_drop || t_zero))
                    || (execute_t && t_gnt && t_write)
                    || state == READ_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_seen   <= 1'b0;
      cmd_we     <= 1'b0;
      cmd_addr   <= 7'd0;
      cmd_wdata  <= 16'd0;
      rsp_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync != req_seen) begin
            req_seen  <= req_sync;
            cmd_we    <= req_we;
            cmd_addr  <= req_addr;
            cmd_wdata <= req_wdata;
            state     <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (acknowledge)
            state <= IDLE;
          else if (execute_t && t_gnt)
            state <= READ_WAIT;
        end
        READ_WAIT: state <= READ_DATA;
        default:   state <= IDLE;
      endcase

      if (acknowledge)
        rsp_toggle <= req_seen;
    end
  end

  // REPORT COPY LOCK

  // Copies 1 to 3 are T words 4p+1 to 4p+3. A frame goes to the copy that is
  // neither the newest nor the one a transfer reads.
  logic       lock;
  logic [1:0] read_copy;
  logic [1:0] newest;
  logic [1:0] copy_select;
  logic [1:0] free_copy;

  assign copy_select = lock ? read_copy : newest;

  always_comb begin
    if (newest != 2'd1 && copy_select != 2'd1)
      free_copy = 2'd1;
    else if (newest != 2'd2 && copy_select != 2'd2)
      free_copy = 2'd2;
    else
      free_copy = 2'd3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock      <= 1'b0;
      read_copy <= 2'd1;
      newest    <= 2'd1;
      wr_copy   <= 2'd2;
    end else begin
      // A read after the end of its transfer uses the newest copy without locking.
      if (cs_sync) begin
        lock <= 1'b0;
      end else if (state == EXECUTE && is_report && !lock) begin
        lock      <= 1'b1;
        read_copy <= newest;
      end

      if (wr_start)
        wr_copy <= free_copy;

      if (publish)
        newest <= wr_copy;
    end
  end

  // T ADDRESS AND DATA

  always_comb begin
    if (is_report)
      t_addr = {cmd_addr[5:2], copy_select};
    else
      t_addr = {cmd_addr[3:0], 2'b00};
  end

  assign t_wdata      = {50'd0, cmd_wdata[13:0]};
  assign offset_we    = execute_t && t_gnt && t_write;
  assign offset_pen   = cmd_addr[3:0];
  assign offset_value = cmd_wdata[13:0];

  // T is stale from a datapath reset or MBIST until the clearing that follows ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q  <= 1'b0;
      t_stale <= 1'b1;
    end else begin
      init_q <= init;
      if (!soft_rst_n || mbist)
        t_stale <= 1'b1;
      else if (init_q && !init)
        t_stale <= 1'b0;
    end
  end

  // REGISTER WRITES

  logic register_write;
  logic [3:0] sticky;
  logic [3:0] sticky_set;
  logic [7:0] frame_seq;
  logic       pending;
  logic [2:0] soft_count;

  assign register_write = execute_register && cmd_we;
  assign sticky_set     = {dropped, overflow, err_b, err_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b1;
      xshift    <= 3'd2;
      gain      <= 3'd2;
      track     <= 1'b1;
      floor     <= 16'h4000;
      afe_value <= 7'd0;
      for (int pen = 0; pen < 16; pen++)
        code_reg[pen] <= DEFAULT_CODES[6*pen +: 6];
    end else if (register_write) begin
      case (cmd_addr)
        7'h01: begin
          enable <= cmd_wdata[0];
          if (config_open) begin
            xshift <= cmd_wdata[4:2];
            gain   <= cmd_wdata[7:5];
            track  <= cmd_wdata[8];
          end
        end
        7'h04: if (config_open) floor <= cmd_wdata;
        7'h05: afe_value <= cmd_wdata[6:0];
        default: begin
          if (cmd_addr[6:4] == 3'b001 && config_open)
            code_reg[cmd_addr[3:0]] <= cmd_wdata[5:0];
        end
      endcase
    end
  end

  // Status bits, a new event wins over its clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 4'd0;
    end else begin
      if (register_write && cmd_addr == 7'h02)
        sticky <= (sticky & ~cmd_wdata[3:0]) | sticky_set;
      else
        sticky <= sticky | sticky_set;
    end
  end

  // Soft reset, registered and low for 8 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_count <= 3'd0;
      soft_rst_n <= 1'b1;
    end else if (register_write && cmd_addr == 7'h01 && cmd_wdata[1]) begin
      soft_count <= 3'd7;
      soft_rst_n <= 1'b0;
    end else if (soft_count != 3'd0) begin
      soft_count <= soft_count - 3'd1;
    end else begin
      soft_rst_n <= 1'b1;
    end
  end

  // INTERRUPT

  logic       irq_clear;
  logic [2:0] irq_age;

  assign irq_clear = register_write && cmd_addr == 7'h03 && cmd_wdata[15:8] == frame_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seq <= 8'd0;
      pending   <= 1'b0;
    end else if (!soft_rst_n) begin
      frame_seq <= 8'd0;
      pending   <= 1'b0;
    end else if (publish) begin
      frame_seq <= frame_seq + 8'd1;
      pending   <= 1'b1;
    end else if (irq_clear) begin
      pending <= 1'b0;
    end
  end

  // The pad follows the flag, but every level is held for at least 8 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq     <= 1'b0;
      irq_age <= 3'd7;
    end else if (irq != pending && irq_age == 3'd7) begin
      irq     <= pending;
      irq_age <= 3'd0;
    end else if (irq_age != 3'd7) begin
      irq_age <= irq_age + 3'd1;
    end
  end

  // READ DATA

  logic [15:0] register_data;

  always_comb begin
    register_data = 16'd0;
    case (cmd_addr)
      7'h00: register_data = DEVICE_ID;
      7'h01: register_data = {7'd0, track, gain, xshift, 1'b0, enable};
      7'h02: register_data = {frame_seq, 2'd0, mbist, busy, sticky};
      7'h03: register_data = {frame_seq, 7'd0, pending};
      7'h04: register_data = floor;
      7'h05: register_data = {9'd0, afe_value};
      default: begin
        if (cmd_addr[6:4] == 3'b001)
          register_data = {10'd0, code_reg[cmd_addr[3:0]]};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_data <= 16'd0;
    end else if (execute_register && !cmd_we) begin
      rsp_data <= register_data;
    end else if (state == EXECUTE && t_zero) begin
      rsp_data <= 16'd0;
    end else if (state == READ_DATA) begin
      if (is_offset)
        rsp_data <= {2'd0, t_rdata[13:0]};
      else
        rsp_data <= t_rdata[16*cmd_addr[1:0] +: 16];
    end
  end

endmodule
