module ewc_port_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_run,
  input  logic        cfg_phase,
  input  logic [22:0] settings,
  input  logic        settings_toggle,
  input  logic        stat_request,
  input  logic [1:0]  stat_select,
  output logic        stat_done,
  output logic [31:0] stat_result,
  output logic        status,
  output logic        cfg_req,
  output logic [22:0] cfg_settings,
  output logic        stat_req,
  output logic [1:0]  stat_sel,
  input  logic        cfg_ack,
  input  logic        stat_ack,
  input  logic [31:0] stat_data,
  input  logic        tx_reset
);

  logic toggle_seen;
  logic pending;
  logic loaded;
  logic load;
  logic stat_start;
  logic serving;

  // settings handshake
  // a new write, a cfg reset and a transmit reset each ask for a resend.
  // A request still open when the port enters transmit reset is withdrawn,
  // so that the port never loads the older settings that it carried.
  assign load = pending & !loaded & !cfg_req & !cfg_ack & !tx_reset & cfg_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      pending <= 1'b1;
      loaded <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      toggle_seen <= settings_toggle & cfg_run;
      pending <= (settings_toggle != toggle_seen) | !cfg_run | tx_reset | (pending & !load);
      loaded <= load;
      cfg_req <= loaded | (cfg_req & !cfg_ack & !tx_reset & cfg_run);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cfg_settings <= settings;
    end
  end

  // counter read
  // a port in transmit reset answers at once with the counters' reset value.
  // What the cfg registers read changes only on core edges that are not
  // cfg_clk edges, so it is never sampled as it changes.
  assign stat_start = stat_request & !serving & !stat_done & !stat_req & !stat_ack & !cfg_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
      stat_done <= 1'b0;
    end else if (!cfg_phase) begin
      if (!stat_request) begin
        serving <= 1'b0;
        stat_done <= 1'b0;
      end else if (stat_start && tx_reset) begin
        stat_done <= 1'b1;
      end else if (stat_start) begin
        serving <= 1'b1;
      end else if (serving && (stat_ack || tx_reset)) begin
        serving <= 1'b0;
        stat_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_req <= 1'b0;
    end else if (stat_start && !tx_reset) begin
      stat_req <= 1'b1;
    end else if (stat_ack || tx_reset) begin
      stat_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_start) begin
      stat_sel <= stat_select;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_start || (serving && tx_reset && !stat_ack && !cfg_phase)) begin
      stat_result <= '0;
    end else if (serving && stat_ack && !cfg_phase) begin
      stat_result <= stat_sel == 2'd0 ? stat_data : {16'd0, stat_data[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_phase) begin
      status <= tx_reset;
    end
  end

endmodule
