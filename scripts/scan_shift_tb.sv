// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 4096;
  localparam int EXTRA = 300;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  falaise_tcr dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'h0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'h0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real         period_ns = 20.0;
  int          length [CHAINS];
  logic        invert [CHAINS];
  logic [7:0]  sent [DEPTH];
  logic [31:0] pattern [CHAINS];
  int          cycles;
  int          errors;

  // step one chain's pattern generator
  function automatic logic next_bit(int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][0];
  endfunction

  initial begin : main
    int compared [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    errors = 0;
    void'($value$plusargs("period_ns=%f", period_ns));

    // read the chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length or polarity for chain %0d", chain);
        $error("missing plusargs");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] + EXTRA > DEPTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $error("bad length");
        $finish;
      end
      if (length[chain] + EXTRA > cycles)
        cycles = length[chain] + EXTRA;
      pattern[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan shift: %0d cycles at %.3f ns, scan_en and test_mode high", cycles, period_ns);

    // Shift with both clocks in phase. The input changes a quarter period ahead of the rising
    // edge, and the output is sampled at the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = next_bit(chain);
      scan_in = sent[cycle];
      #(period_ns / 4.0);
      clk = 1'b1;
      hclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      hclk = 1'b0;

      // The bit taken at edge k leaves the last of L flops after edge k + L - 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        logic expect_bit;
        from = cycle - length[chain] + 1;
        if (from < 0)
          continue;
        expect_bit = sent[from][chain] ^ invert[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          if (unknown[chain] == 0)
            $display("scan shift: chain %0d unknown at cycle %0d", chain, cycle);
          unknown[chain]++;
        end else if (scan_out[chain] !== expect_bit) begin
          if (wrong[chain] == 0)
            $display("scan shift: chain %0d shows %b at cycle %0d, expected %b (bit sent at cycle %0d)",
                     chain, scan_out[chain], cycle, expect_bit, from);
          wrong[chain]++;
        end
      end
      #(period_ns / 4.0);
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d on %s, %0d flops%s: %0d bits compared, %0d wrong, %0d unknown",
               chain, chain == 7 ? "hclk" : "clk", length[chain],
               invert[chain] ? ", inverting" : "", compared[chain], wrong[chain], unknown[chain]);
      if (compared[chain] < EXTRA || wrong[chain] > 0 || unknown[chain] > 0)
        errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
