module sram_array_model #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    men,
  input  logic                    wen,
  input  logic                    ren,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic [WIDTH-1:0]        din,
  input  logic [WIDTH-1:0]        bm,
  output logic [WIDTH-1:0]        dout
);

  logic [WIDTH-1:0]        memory [0:(1 << ADDRESS_BITS) - 1];
  logic [WIDTH-1:0]        stored;
  bit                      stuck_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] stuck_address = '0;
  int                      stuck_bit = 0;
  logic                    stuck_value = 1'b1;

  // STUCK BIT SELECTION
  // The name must match whole instance names in the path (u_sram_b2 or u_sram_b2.u_macro).
  function automatic bit path_matches(input string path, input string name);
    int finish;
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      finish = start + name.len();
      if (path.substr(start, finish - 1) == name
          && (start == 0 || path[start - 1] == "." || path[start - 1] == "\\")
          && (finish == path.len() || path[finish] == "." || path[finish] == " "))
        return 1;
    end
    return 0;
  endfunction

  initial begin
    string name;
    int address;
    int value;
    name = "";
    address = 0;
    value = 1;
    if ($value$plusargs("stuck_macro=%s", name) && name.len() > 0 && path_matches($sformatf("%m"), name)) begin
      void'($value$plusargs("stuck_addr=%d", address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", value));
      if (address < 0 || address >= (1 << ADDRESS_BITS) || stuck_bit < 0 || stuck_bit >= WIDTH)
        $display("BENCH FAIL stuck bit %0d at address %0d does not exist in %m", stuck_bit, address);
      stuck_enable = 1'b1;
      stuck_address = ADDRESS_BITS'(address);
      stuck_value = value[0];
      $display("NOTE stuck-at-%0d bit %0d at address %0d in %m", value[0], stuck_bit, address);
    end
  end

  // A stuck cell shows its value to every read, write-through included.
  function automatic logic [WIDTH-1:0] cell_value(input logic [WIDTH-1:0] value, input logic [ADDRESS_BITS-1:0] address);
    logic [WIDTH-1:0] result;
    result = value;
    if (stuck_enable && address == stuck_address)
      result[stuck_bit] = stuck_value;
    return result;
  endfunction

  // ACCESS
  always @(posedge clk) begin
    if (men && wen) begin
      stored = cell_value((memory[addr] & ~bm) | (din & bm), addr);
      memory[addr] <= stored;
      if (ren)
        dout <= stored;
    end else if (men && ren) begin
      dout <= cell_value(memory[addr], addr);
    end
  end

endmodule
