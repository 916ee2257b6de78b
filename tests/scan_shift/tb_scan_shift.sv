`timescale 1ns/1ps

module tb_scan_shift;

`ifdef BECRUX_RVB_LANES
  // the hub's chains, then each lane's own
  localparam int CHAINS = 24 + 13 * `BECRUX_RVB_LANES;
`else
  localparam int CHAINS = 36;
`endif
  localparam int MAX_CHAIN_LENGTH = 8192;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORT_LIMIT = 5;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: every clock port on one 10 ns clock, resets released, scan_en and test_mode high
  becrux_rvb dut (
    .clk_core      (clk),
    .clk_axi       (clk),
    .clk_reg       (clk),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .rst_reg_n     (1'b1),
    .sin_valid     (1'b0),
    .sin_ready     (),
    .sin_data      (64'd0),
    .sin_frame     (1'b0),
    .sout_valid    (),
    .sout_ready    (1'b0),
    .sout_data     (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awlock  (),
    .m_axi_awcache (),
    .m_axi_awprot  (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arlock  (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int    length [CHAINS];
  string domain [CHAINS];
  bit    sent [CHAINS][$];
  int    mismatches [CHAINS];
  int    failures = 0;

  // chain headers of the stitching step's list: "chain INDEX DOMAIN FLOPS"
  task automatic read_chains(string path);
    int    file;
    string line;
    int    index;
    string name;
    int    count;
    int    found;

    foreach (length[chain]) begin
      length[chain] = -1;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: cannot read the chain list %s", path);
    end
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d", index, name, count) != 3) begin
        continue;
      end
      if (index < 0 || index >= CHAINS || length[index] >= 0 || count < 1 || count > MAX_CHAIN_LENGTH) begin
        $fatal(1, "SCAN SHIFT FAIL: bad chain header '%s'", line);
      end
      length[index] = count;
      domain[index] = name;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: the chain list holds %0d chains, the design has %0d scan ports", found, CHAINS);
    end
  endtask

  initial begin
    string path;
    int    seed;
    int    longest;
    int    cycles;
    int    first;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
    void'($urandom(seed));

    // Inputs change on the falling edge. After rising edge m, a chain of L flops
    // shows the bit driven before edge m - L + 1, inverted when L is odd.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom());
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #5.0;
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        first = cycle - length[chain] + 1;
        if (first >= 0) begin
          logic expected;
          expected = sent[chain][first] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("SCAN SHIFT FAIL: chain %0d (%s, %0d flops) shift %0d: scan_out %b, expected %b",
                       chain, domain[chain], length[chain], cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d %s: %0d flops, %0d bits compared, %0d wrong", chain, domain[chain], length[chain],
               cycles - length[chain] + 1, mismatches[chain]);
      if (mismatches[chain] > 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end
    $finish;
  end

endmodule
