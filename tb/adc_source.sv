module adc_source (
  input  logic        adc_clk,
  output logic [11:0] a_data,
  output logic        a_frame,
  output logic [11:0] b_data,
  output logic        b_frame
);

  localparam int DEPTH = 1 << 18;
  localparam int FRAME_WORDS = 8192;
  localparam int END_SLOTS = 4096;

  logic [31:0] words [0:DEPTH-1];
  int          length = 0;
  int          index = 0;                   // next stream word
  int          sent = 0;                    // words driven since the last start
  bit          running = 1'b0;
  bit          looping = 1'b0;
  bit          start_request = 1'b0;
  bit          marker_restart = 1'b0;
  real         drive_delay_ns = 6.0;        // after adc_clk, within the 2.0 to 13.5 ns budget
  int          since_marker = 0;
  bit          end_pending = 1'b0;
  bit          last_pending = 1'b0;
  int          frame_ends = 0;
  realtime     frame_end_time [0:END_SLOTS-1];
  realtime     stream_end_time = 0.0;
  bit          finished = 1'b0;             // last word captured, stream_end_time valid

  initial begin
    a_data = '0;
    a_frame = 1'b0;
    b_data = '0;
    b_frame = 1'b0;
  end

  // CONTROL
  task automatic load(input string path, input int count);
    for (int i = 0; i < count && i < DEPTH; i++)
      words[i] = '0;
    $readmemh(path, words);
    length = count;
  endtask

  task automatic start();
    marker_restart = 1'b0;
    finished = 1'b0;
    start_request = 1'b1;
  endtask

  // Replays the stream from word 0 where its next lane A marker would be, so the
  // frame cadence seen by the chip is unbroken.
  task automatic restart_at_marker();
    finished = 1'b0;
    marker_restart = 1'b1;
  endtask

  task automatic stop();
    marker_restart = 1'b0;
    start_request = 1'b0;
    running = 1'b0;
  endtask

  function automatic realtime last_frame_end_before(input realtime moment);
    realtime found;
    found = -1.0;
    for (int i = frame_ends - 1; i >= 0 && i >= frame_ends - END_SLOTS; i--) begin
      if (frame_end_time[i % END_SLOTS] <= moment) begin
        found = frame_end_time[i % END_SLOTS];
        break;
      end
    end
    return found;
  endfunction

  // Receiver rule on the stream: a marker away from count 0, or count 0 without one.
  function automatic bit lane_errors(input int lane, input int first, input int last);
    int count;
    bit seen;
    bit marker;
    bit error;
    count = 0;
    seen = 1'b0;
    for (int i = 0; i <= last && i < length; i++) begin
      marker = lane == 0 ? words[i][12] : words[i][28];
      error = 1'b0;
      if (seen) begin
        count = (count + 1) % FRAME_WORDS;
        error = marker ? count != 0 : count == 0;
      end
      if (marker) begin
        count = 0;
        seen = 1'b1;
      end
      if (error && i >= first)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // DRIVER
  // A word driven after one edge is captured at the next, which is when a frame's
  // last sample is taken.
  always @(posedge adc_clk) begin
    logic [31:0] word;
    if (end_pending) begin
      frame_end_time[frame_ends % END_SLOTS] = $realtime;
      frame_ends++;
      end_pending = 1'b0;
    end
    if (last_pending) begin
      stream_end_time = $realtime;
      finished = 1'b1;
      last_pending = 1'b0;
    end

    #(drive_delay_ns);
    if (marker_restart && (!running || words[index][12])) begin
      marker_restart = 1'b0;
      start_request = 1'b1;
    end
    if (start_request) begin
      start_request = 1'b0;
      index = 0;
      sent = 0;
      running = 1'b1;
    end

    if (running) begin
      word = words[index];
      a_data = word[11:0];
      a_frame = word[12];
      b_data = word[27:16];
      b_frame = word[28];
      since_marker = word[12] ? 0 : since_marker + 1;
      end_pending = (since_marker % FRAME_WORDS) == FRAME_WORDS - 1;
      index++;
      sent++;
      if (index >= length) begin
        index = 0;
        if (!looping) begin
          running = 1'b0;
          last_pending = 1'b1;
        end
      end
    end else begin
      a_data = '0;
      a_frame = 1'b0;
      b_data = '0;
      b_frame = 1'b0;
    end
  end

endmodule
