// SRAM model with soft errors

`timescale 1ns / 1ps

// The kit's OpenRAM model does not elaborate in Icarus and prints every
// access, so this one replaces it in the project's own simulations and in the
// eco1 sign-off bench, whose cases alter stored words through it. It keeps
// the kit's timing: pins are registered at the rising edge, the output goes
// unknown 1 ns later, and reads and writes complete at the falling edge, with
// read data 3 ns after it.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam UPSETS_MAX = 64;

  reg [31:0] mem [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer    lane;

  // Soft errors of this instance
  integer    writes [0:511];
  reg        counting;
  integer    upsets;
  reg [8:0]  upset_address [0:UPSETS_MAX-1];
  integer    upset_write [0:UPSETS_MAX-1];
  reg [31:0] upset_bits [0:UPSETS_MAX-1];
  reg        upset_done [0:UPSETS_MAX-1];
  integer    upset;
  string     instance_path;
  string     test_name;
  string     revision;
  string     folder;
  string     path;
  string     line;
  string     unit;
  integer    fd;
  integer    fields;
  integer    number;
  reg [31:0] address;
  reg [31:0] write;
  reg [31:0] bits;

  // Match a unit name against whole names in the instance path. A flat
  // netlist keeps the hierarchy in escaped names, so dots, backslashes and
  // spaces all count as separators.
  function automatic bit is_name_char(byte character);
    return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
        || (character >= "0" && character <= "9") || character == "_" || character == "$";
  endfunction

  function automatic bit names_unit(string path, string unit);
    int last;
    last = path.len() - unit.len();
    for (int start = 0; start <= last; start++)
      if (path.substr(start, start + unit.len() - 1) == unit
          && (start == 0 || !is_name_char(path[start - 1]))
          && (start == last || !is_name_char(path[start + unit.len()])))
        return 1'b1;
    return 1'b0;
  endfunction

  // Load the upsets of the case. They sit beside the stimulus, so they come
  // from the base folder when the revision has no stimulus of its own. A
  // simulation without +test has none.
  initial begin
    instance_path = $sformatf("%m");
    upsets = 0;
    counting = 1'b0;
    for (number = 0; number < 512; number = number + 1) writes[number] = 0;

    if ($value$plusargs("test=%s", test_name)) begin
      if (!$value$plusargs("revision=%s", revision)) revision = "base";
      folder = "tests/cases/";
      if (revision != "base") begin
        fd = $fopen({folder, revision, "/", test_name, ".stim"}, "r");
        if (fd != 0) begin
          folder = {folder, revision, "/"};
          $fclose(fd);
        end
      end
      path = {folder, test_name, ".upsets"};
      fd = $fopen(path, "r");
      number = 0;
      while (fd != 0 && $fgets(line, fd) > 0) begin
        number++;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
        fields = $sscanf(line, "%s %h %h %h", unit, address, write, bits);
        if (fields != 4 || address > 511 || write == 0 || bits == 0) begin
          $display("BENCH FAIL: %s line %0d is not an upset: %s", path, number,
                   line.substr(0, line.len() - 2));
        end else if (names_unit(instance_path, unit)) begin
          if (upsets == UPSETS_MAX) begin
            $display("BENCH FAIL: %s holds more than %0d upsets for %s", path, UPSETS_MAX, unit);
          end else begin
            upset_address[upsets] = address[8:0];
            upset_write[upsets] = write;
            upset_bits[upsets] = bits;
            upset_done[upsets] = 1'b0;
            upsets++;
          end
        end
      end
      if (fd != 0) $fclose(fd);
      if (upsets > 0) $display("%s: %0d upsets from %s", instance_path, upsets, path);
    end
  end

  // Register port 0. Writes count from the first edge with the macro
  // deselected, so that a write from the random register state before the
  // first reset, which depends on the simulator's seed, never counts.
  always @(posedge clk0) begin
    if (csb0 === 1'b1) counting = 1'b1;
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
    #1 dout0 = 32'bx;
  end

  // Complete port 0 at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        if (mask0[lane]) mem[address0][lane * 8 +: 8] = data0[lane * 8 +: 8];

      // Flip the stored bits once the chosen write is complete
      if (counting) writes[address0] = writes[address0] + 1;
      for (upset = 0; upset < upsets; upset = upset + 1)
        if (counting && upset_address[upset] == address0
            && upset_write[upset] == writes[address0]) begin
          mem[address0] = mem[address0] ^ upset_bits[upset];
          upset_done[upset] = 1'b1;
          $display("%s: upset word %03h after write %0d, bits %08h", instance_path, address0,
                   writes[address0], upset_bits[upset]);
        end
    end else if (select0) begin
      dout0 <= #3 mem[address0];
    end
  end

  // Register port 1
  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
    #1 dout1 = 32'bx;
  end

  always @(negedge clk1) begin
    if (select1) dout1 <= #3 mem[address1];
  end

  // Fail a run that never reached an upset's write
  final begin
    for (upset = 0; upset < upsets; upset = upset + 1)
      if (!upset_done[upset])
        $display("BENCH FAIL: %s never took upset %0d (word %03h after write %0d)", instance_path,
                 upset, upset_address[upset], upset_write[upset]);
  end

endmodule
