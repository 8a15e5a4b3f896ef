module sram_fault (
  input logic       clk,
  input logic       men,
  input logic       wen,
  input logic [7:0] addr
);

  localparam logic [7:0] FAULT_ADDRESS = 8'h5A;   // not the first word of a March element in either direction
  localparam int FAULT_BIT = 5;

  // MACRO NUMBER FROM THE INSTANCE PATH
  // The path is searched for the wrapper's instance name, so the same text serves the RTL and the flattened
  // netlists, where that name survives inside an escaped identifier.
  function automatic bit path_has(string path, string name);
    for (int index = 0; index + name.len() <= path.len(); index++)
      if (path.substr(index, index + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string macro_name(int macro);
    if (macro < 6)
      return $sformatf("u_gs_a%0d_r%0d.", macro / 3, macro % 3);
    if (macro < 9)
      return $sformatf("u_acc_r%0d.", macro - 6);
    return $sformatf("u_pwr_r%0d.", macro - 9);
  endfunction

  // FAULTY MACROS
  // +fault_macros is a 12-bit hex mask in the specification's macro numbering.
  bit          faulty = 1'b0;
  logic [11:0] chosen;
  string       path;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("fault_macros=%h", chosen))
      for (int macro = 0; macro < 12; macro++)
        if (chosen[macro] && path_has(path, macro_name(macro))) begin
          faulty = 1'b1;
          $display("fault: bit %0d of word %02h held at 0 in macro %0d (%s)", FAULT_BIT, FAULT_ADDRESS, macro, path);
        end
  end

  // STUCK-AT-0 CELL
  // The model writes its array with a nonblocking assignment, so the bit is cleared at the falling edge
  // after the write, well before any later read of the word.
  logic written = 1'b0;

  always @(posedge clk)
    written <= faulty && men && wen && addr == FAULT_ADDRESS;

  always @(negedge clk)
    if (written)
      i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_fault u_fault (
  .clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
  .men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
  .wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
  .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_fault u_fault (
  .clk  (A_BIST_EN ? A_BIST_CLK : A_CLK),
  .men  (A_BIST_EN ? A_BIST_MEN : A_MEN),
  .wen  (A_BIST_EN ? A_BIST_WEN : A_WEN),
  .addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR)
);
