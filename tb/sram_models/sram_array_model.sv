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

  // injected fault of the +sram_faults=march set
  typedef enum int {NO_FAULT, TRANSITION, COUPLING, NEIGHBOURHOOD} fault_kind_t;

  fault_kind_t             fault_kind = NO_FAULT;
  int                      victim_address = 0;
  int                      victim_bit = 0;
  int                      aggressor_address = 0;  // coupling: the victim's bit at another address
  bit                      aggressor_rise = 1'b0;  // transition: the rise fails; coupling: a rise triggers
  logic                    forced_value = 1'b0;    // coupling and neighbourhood
  logic [2:0]              neighbours = '0;        // victim bit at address - 1 and + 1, victim bit ^ 1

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

  // MARCH FAULT SET
  // A0 to A4 each need one element of March C- and B0 to B3 one background.
  // M and T hold plain faults and B4 none. The coupling victims sit at even
  // addresses and even bits, where every background stores the data value
  // itself, so only the element order decides which read sees them. The
  // neighbourhood faults fire only in the final read element, where every word
  // holds the same data, and only under the background that gives that
  // neighbourhood pattern.
  task automatic set_fault(input fault_kind_t kind, input int victim, input int bit_index, input int aggressor,
                           input bit rise, input logic value, input logic [2:0] pattern);
    fault_kind = kind;
    victim_address = victim;
    victim_bit = bit_index;
    aggressor_address = aggressor;
    aggressor_rise = rise;
    forced_value = value;
    neighbours = pattern;
  endtask

  initial begin
    string set_name;
    string path;
    set_name = "";
    path = $sformatf("%m");
    if ($value$plusargs("sram_faults=%s", set_name)) begin
      if (set_name != "march")
        $display("BENCH FAIL no SRAM fault set named %s", set_name);
      else if (path_matches(path, "u_sram_a0"))
        set_fault(COUPLING, 38, 12, 36, 1'b1, 1'b1, '0);
      else if (path_matches(path, "u_sram_a1"))
        set_fault(COUPLING, 90, 40, 88, 1'b0, 1'b0, '0);
      else if (path_matches(path, "u_sram_a2"))
        set_fault(COUPLING, 142, 2, 144, 1'b1, 1'b1, '0);
      else if (path_matches(path, "u_sram_a3"))
        set_fault(COUPLING, 200, 62, 198, 1'b1, 1'b0, '0);
      else if (path_matches(path, "u_sram_a4"))
        set_fault(COUPLING, 250, 30, 248, 1'b0, 1'b1, '0);
      else if (path_matches(path, "u_sram_b0"))
        set_fault(NEIGHBOURHOOD, 20, 4, 0, 1'b0, 1'b1, 3'b000);
      else if (path_matches(path, "u_sram_b1"))
        set_fault(NEIGHBOURHOOD, 45, 9, 0, 1'b0, 1'b1, 3'b111);
      else if (path_matches(path, "u_sram_b2"))
        set_fault(NEIGHBOURHOOD, 102, 17, 0, 1'b0, 1'b1, 3'b110);
      else if (path_matches(path, "u_sram_b3"))
        set_fault(NEIGHBOURHOOD, 150, 33, 0, 1'b0, 1'b0, 3'b110);
      else if (path_matches(path, "u_sram_m"))
        set_fault(TRANSITION, 131, 30, 0, 1'b1, 1'b0, '0);
      else if (path_matches(path, "u_sram_t")) begin
        stuck_enable = 1'b1;
        stuck_address = ADDRESS_BITS'(63);
        stuck_bit = 0;
        stuck_value = 1'b1;
      end
      if (fault_kind != NO_FAULT)
        $display("NOTE %s fault, victim bit %0d at address %0d in %m", fault_kind.name(), victim_bit, victim_address);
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

  // A write of the aggressor that moves its bit the given way sets the victim bit.
  function automatic bit aggressor_moves(input logic [WIDTH-1:0] old_word, input logic [WIDTH-1:0] new_word);
    return old_word[victim_bit] !== new_word[victim_bit] && new_word[victim_bit] === aggressor_rise;
  endfunction

  // The victim bit reads the forced value while its three neighbours hold the pattern.
  function automatic logic [WIDTH-1:0] read_value(input logic [ADDRESS_BITS-1:0] address);
    logic [WIDTH-1:0] result;
    logic [2:0]       around;
    result = cell_value(memory[address], address);
    if (fault_kind == NEIGHBOURHOOD && int'(address) == victim_address) begin
      around = {memory[address - 1][victim_bit], memory[address + 1][victim_bit], memory[address][victim_bit ^ 1]};
      if (around === neighbours)
        result[victim_bit] = forced_value;
    end
    return result;
  endfunction

  // ACCESS
  always @(posedge clk) begin
    if (men && wen) begin
      stored = cell_value((memory[addr] & ~bm) | (din & bm), addr);
      if (fault_kind == TRANSITION && int'(addr) == victim_address
          && memory[addr][victim_bit] === !aggressor_rise && stored[victim_bit] === aggressor_rise)
        stored[victim_bit] = memory[addr][victim_bit];
      if (fault_kind == COUPLING && int'(addr) == aggressor_address && aggressor_moves(memory[addr], stored))
        memory[victim_address][victim_bit] <= forced_value;
      memory[addr] <= stored;
      if (ren)
        dout <= stored;
    end else if (men && ren) begin
      dout <= read_value(addr);
    end
  end

endmodule
