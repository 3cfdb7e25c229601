// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  logic        clk = 1'bx;
  logic        rst_n = 1'bx;
  logic [63:0] s_axis_tdata = 'x;
  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tlast = 1'bx;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'bx;
  logic        hclk = 1'bx;
  logic        hresetn = 1'bx;
  logic        hsel = 1'bx;
  logic [11:0] haddr = 'x;
  logic [1:0]  htrans = 'x;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready = 1'bx;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  falaise_tcr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real         clk_ns = 5.714;
  real         hclk_ns = 20.0;
  logic        checking = 1'b0;
  logic        running = 1'b1;
  int          clk_samples = 0;
  int          hclk_samples = 0;
  int          unknown = 0;
  int          beats = 0;
  int          results = 0;

  // run the clocks, which start unknown
  initial begin
    #1;
    clk = 1'b0;
    while (running) begin
      #(clk_ns / 2.0) clk = 1'b1;
      #(clk_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    hclk = 1'b0;
    while (running) begin
      #(hclk_ns / 2.0) hclk = 1'b1;
      #(hclk_ns / 2.0) hclk = 1'b0;
    end
  end

  // sample the control outputs at each falling edge
  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        if (unknown < 10)
          $display("reset x: unknown at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast);
        unknown++;
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        beats++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        results++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      if ($isunknown({hreadyout, hresp})) begin
        if (unknown < 10)
          $display("reset x: unknown at %0t: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        unknown++;
      end
    end
  end

  // Run one bus transfer, with the address and data unknown outside their phases.
  task automatic bus_transfer(logic write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
    hwdata = 'x;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    haddr = 'x;
    hsize = 'x;
    hwdata = write ? data : 'x;
    read_data = hrdata;
    @(negedge hclk);
    hwdata = 'x;
  endtask

  // Inputs of the clk side change a quarter cycle after the rising edge, away from the samples.
  task automatic clk_drive_point();
    @(posedge clk);
    #(clk_ns / 4.0);
  endtask

  initial begin : main
    logic [31:0] data;
    int waited;
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    $display("reset x: clk %.3f ns, hclk %.3f ns, every flop and input unknown at the start",
             clk_ns, hclk_ns);

    // Assert both resets with the other inputs still unknown. They have acted once each has
    // been held for its minimum length.
    #3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(4.0 * clk_ns + 4.0 * hclk_ns);
    checking = 1'b1;
    $display("reset x: both resets held for their minimum length, checking from %0t", $realtime);
    #(2.0 * hclk_ns);

    // release both resets at a hclk edge
    @(negedge hclk);
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    @(posedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 1'b1;
    rst_n = 1'b1;
    $display("reset x: resets released at %0t", $realtime);

    // write a cut and wait for the core to take the configuration
    bus_transfer(1'b1, 12'h00C, 32'h30, data);
    waited = 0;
    do begin
      bus_transfer(1'b0, 12'h014, 32'h0, data);
      waited++;
    end while (data !== 32'h0 && waited < 50);
    $display("reset x: STATUS %h after %0d reads", data, waited);

    // send one window of three records with unknown data between beats
    for (int beat = 0; beat < 3; beat++) begin
      logic taken;
      clk_drive_point();
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {5'h0, 3'(beat), 20'h12345, 10'h0, 10'h5, 16'(1000 + beat)};
      s_axis_tlast = beat == 2;
      do begin
        taken = s_axis_tready === 1'b1;
        clk_drive_point();
      end while (!taken);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      s_axis_tlast = 1'bx;
    end

    // take the results with a stall, then read a counter
    repeat (60) begin
      clk_drive_point();
      m_axis_tready = ~m_axis_tready;
    end
    m_axis_tready = 1'b1;
    repeat (20) clk_drive_point();
    bus_transfer(1'b0, 12'h024, 32'h0, data);
    $display("reset x: %0d beats and %0d results taken, RECORDS reads %h", beats, results, data);

    running = 1'b0;
    if (unknown == 0 && beats == 3 && results == 3) begin
      $display("reset x: %0d clk and %0d hclk samples, no control output unknown", clk_samples,
               hclk_samples);
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples, %0d beats, %0d results", unknown, beats, results);
      $error("reset x failed");
    end
    $finish;
  end

endmodule
