module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 8;
  parameter int LONGEST = 2048;

  localparam int PERIOD = 10;
  localparam logic [7:0] HEAD = 8'b1100_1010;

  logic                scan_clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [31:0]         chain_info [CHAINS];
  int                  length [CHAINS];
  bit                  inverting [CHAINS];
  int                  errors [CHAINS];
  int                  checked [CHAINS];
  int                  failures = 0;
  string               chain_file;

  scan_shift_dut dut (
    .scan_clock(scan_clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) scan_clock = !scan_clock;

  // 1100 1010, then a sequence of its own for each chain, so that a swapped
  // or shorted chain shows as well as a broken one
  function automatic logic pattern_bit(int chain, int position);
    int unsigned mixed;
    if (position < 8) begin
      return HEAD[7 - position];
    end
    mixed = position * 32'h9E37_79B1 + chain * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 15);
    return mixed[7];
  endfunction

  // inputs change at the falling edge, and each scan output is read there too,
  // half a period after the rising edge that moved it
  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no chain file");
    end
    $readmemh(chain_file, chain_info);
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_info[c][30:0];
      inverting[c] = chain_info[c][31];
      errors[c] = 0;
      checked[c] = 0;
      if (length[c] < 1 || length[c] > LONGEST) begin
        $fatal(1, "chain %0d has length %0d", c, length[c]);
      end
    end

    for (int cycle = 0; cycle < 3 * LONGEST; cycle++) begin
      @(negedge scan_clock);
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        logic expected;
        position = cycle - length[c];
        if (position >= 0 && position < 2 * length[c]) begin
          expected = pattern_bit(c, position) ^ inverting[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 4) begin
              $display("chain %0d: bit %0d is %b, expected %b", c, position, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = cycle < 2 * length[c] ? pattern_bit(c, cycle) : 1'b0;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || checked[c] != 2 * length[c]) begin
        failures++;
        $display("chain %0d: %0d registers, %0d of %0d bits wrong", c, length[c], errors[c], checked[c]);
      end
    end
    if (failures != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan_shift: %0d chains shifted a pattern of twice their length", CHAINS);
    end
    $finish;
  end

endmodule
