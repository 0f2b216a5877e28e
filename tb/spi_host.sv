module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam int MAX_WORDS = 128;
  localparam int MAX_EDGES = 16 + 16 * MAX_WORDS;

  logic [15:0] write_words [0:MAX_WORDS-1];
  logic [15:0] read_words [0:MAX_WORDS-1];
  logic        sampled [1:MAX_EDGES];       // miso as taken at each rising edge
  real         half_period_ns = 25.0;       // 20 MHz
  real         mosi_delay_ns = 2.0;
  real         cs_rise_ns = 25.0;           // after the last rising edge, 0 for the same instant
  real         gap_ns = 50.0;               // spi_cs_n high time after a transfer
  realtime     ready_time = 0.0;            // spi_cs_n falls no earlier
  int          edge_count = 0;
  int          idle_errors = 0;             // miso not 0 outside read data
  bit          active = 1'b0;
  realtime     start_time = 0.0;

  // A short empty transfer before the chip reset gives the SPI side a falling
  // edge of its own reset, because spi_sclk does not run to clear it from a random start.
  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    #0.1;
    cs_n = 1'b0;
    #0.2;
    cs_n = 1'b1;
  end

  function automatic logic mosi_bit(input logic [7:0] command, input int edge_number);
    int data_edge;
    if (edge_number <= 8)
      return command[8 - edge_number];
    if (command[7])
      return 1'b0;
    data_edge = edge_number - 9;
    return write_words[(data_edge / 16) % MAX_WORDS][15 - data_edge % 16];
  endfunction

  // TRANSFER
  // Runs the whole command and data, or stops after last_edge when it is not 0.
  task automatic transfer(input logic [7:0] command, input int words, input int last_edge);
    int   total;
    int   data_edge;
    logic value;
    total = (command[7] ? 16 : 8) + 16 * words;
    if (last_edge > 0)
      total = last_edge;
    if (total > MAX_EDGES)
      total = MAX_EDGES;
    for (int w = 0; w < MAX_WORDS; w++)
      read_words[w] = '0;
    edge_count = 0;
    idle_errors = 0;
    if (ready_time > $realtime)
      #(ready_time - $realtime);
    active = 1'b1;
    start_time = $realtime;
    cs_n = 1'b0;
    mosi = mosi_bit(command, 1);
    #(half_period_ns);

    for (int edge_number = 1; edge_number <= total; edge_number++) begin
      value = miso;
      sampled[edge_number] = value;
      sclk = 1'b1;
      edge_count = edge_number;
      if (command[7] && edge_number >= 17) begin
        data_edge = edge_number - 17;
        read_words[(data_edge / 16) % MAX_WORDS][15 - data_edge % 16] = value;
      end else if (value !== 1'b0) begin
        idle_errors++;
      end
      if (edge_number < total) begin
        #(half_period_ns);
        sclk = 1'b0;
        #(mosi_delay_ns);
        mosi = mosi_bit(command, edge_number + 1);
        #(half_period_ns - mosi_delay_ns);
      end
    end

    // END OF TRANSFER
    if (cs_rise_ns <= 0.0) begin
      cs_n <= 1'b1;
      #(half_period_ns);
      sclk = 1'b0;
    end else if (cs_rise_ns < half_period_ns) begin
      #(cs_rise_ns);
      cs_n = 1'b1;
      #(half_period_ns - cs_rise_ns);
      sclk = 1'b0;
    end else begin
      #(half_period_ns);
      sclk = 1'b0;
      #(cs_rise_ns - half_period_ns);
      cs_n = 1'b1;
    end
    mosi = 1'b0;
    active = 1'b0;
    #(gap_ns);
  endtask

  function automatic realtime edge_time(input int edge_number);
    return start_time + half_period_ns * (2 * edge_number - 1);
  endfunction

endmodule
