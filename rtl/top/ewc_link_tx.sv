module ewc_link_tx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          select0,
  input  logic          sop0,
  input  logic          eop0,
  input  logic [6:0]    bytes0,
  input  logic [1023:0] data0,
  input  logic          select1,
  input  logic          sop1,
  input  logic          eop1,
  input  logic [6:0]    bytes1,
  input  logic [1023:0] data1,
  output logic          ready,
  output logic          link_valid,
  output logic [511:0]  link_data,
  output logic          link_sop,
  output logic          link_eop,
  output logic [5:0]    link_bytes,
  input  logic          link_ready
);

  logic         take;
  logic         sop;
  logic         eop;
  logic [6:0]   bytes;
  logic         two_beats;
  logic         pending;
  logic [7:0]   beat_clock;
  logic [7:0]   hold_clock;
  logic [7:0]   link_clock;
  logic [511:0] beat_data;
  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_bytes;
  logic [511:0] hold_data;
  logic         hold_eop;
  logic [5:0]   hold_bytes;

  // the arbiter never grants a port in two cycles running, so a cell never
  // meets a pending second beat
  assign take = select0 | select1;
  assign sop = select0 ? sop0 : sop1;
  assign eop = select0 ? eop0 : eop1;
  assign bytes = select0 ? bytes0 : bytes1;
  assign two_beats = !eop | bytes[6];

  // beat register, gated in slices of 64 bits as every wide register here,
  // so that each clock gate stands at a leaf of the tree beside its
  // registers and its enable keeps most of the cycle
  for (genvar s = 0; s < 8; s++) begin : g_beat_slice
    ewc_clk_gate u_gate (
      .clk(clk),
      .en(take | pending),
      .scan_en(scan_en),
      .gclk(beat_clock[s])
    );

    always_ff @(posedge beat_clock[s]) begin
      if (pending) begin
        beat_data[64*s +: 64] <= hold_data[64*s +: 64];
      end else if (select0) begin
        beat_data[64*s +: 64] <= data0[64*s +: 64];
      end else begin
        beat_data[64*s +: 64] <= data1[64*s +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      pending <= 1'b0;
    end else begin
      beat_valid <= take | pending;
      pending <= take & two_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      beat_sop <= 1'b0;
      beat_eop <= hold_eop;
      beat_bytes <= hold_bytes;
    end else begin
      beat_sop <= sop;
      beat_eop <= eop & !two_beats;
      beat_bytes <= bytes[5:0];
    end
  end

  // hold register for the second beat
  for (genvar s = 0; s < 8; s++) begin : g_hold_slice
    ewc_clk_gate u_gate (
      .clk(clk),
      .en(take & two_beats),
      .scan_en(scan_en),
      .gclk(hold_clock[s])
    );

    always_ff @(posedge hold_clock[s]) begin
      if (select0) begin
        hold_data[64*s +: 64] <= data0[512+64*s +: 64];
      end else begin
        hold_data[64*s +: 64] <= data1[512+64*s +: 64];
      end
    end
  end

  always_ff @(posedge hold_clock[0]) begin
    hold_eop <= eop;
    hold_bytes <= bytes[5:0];
  end

  // link pipeline register
  for (genvar s = 0; s < 8; s++) begin : g_link_slice
    ewc_clk_gate u_gate (
      .clk(clk),
      .en(beat_valid),
      .scan_en(scan_en),
      .gclk(link_clock[s])
    );

    always_ff @(posedge link_clock[s]) begin
      link_data[64*s +: 64] <= beat_data[64*s +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_sop <= beat_sop;
    link_eop <= beat_eop;
    link_bytes <= beat_bytes;
    ready <= link_ready;
  end

endmodule
