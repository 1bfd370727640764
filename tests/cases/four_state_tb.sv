// Four-state bench: rst_n, div_sync and one register read, with every control output checked for unknown bits.
`timescale 1ns/1ps

// The netlist's name for the divide-by-4 clock is given by the script
`ifndef DIVIDED_CLOCK
`define DIVIDED_CLOCK dut.clk_d4
`endif

module four_state_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RESET_ACTED = 32;           // clk_1g edges with rst_n sampled low
  localparam int RUN_CYCLES = 1000;
  localparam int WAIT_CYCLES = 200;
  localparam logic [63:0] READ_STATUS = {4'h2, 8'h5a, 4'h0, 16'h0002, 32'h0};

  logic          clk_1g = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          div_sync = 1'b0;
  logic [63:0]   mgmt_in_data = '0;
  logic          mgmt_in_valid = 1'b0;
  logic          mgmt_in_ready;
  logic [63:0]   mgmt_out_data;
  logic          mgmt_out_valid;
  logic [5:0]    mgmt_out_channel;
  logic          mgmt_out_sof;
  logic          mgmt_out_eof;
  logic [2:0]    mgmt_out_bytes;
  logic [2:0]    mgmt_out_status;
  logic [15:0]   scan_out;

  int            low_edges = 0;
  bit            armed = 1'b0;
  int            edges = 0;
  int            unknowns = 0;

  mcp dut (
    .clk_1g           (clk_1g),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .div_sync         (div_sync),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .otu_tap_data     ('0),
    .otu_tap_valid    (8'h00),
    .otu_tap_row      (16'h0000),
    .otu_tap_slice    (24'h000000),
    .otu_tap_mfm      (8'h00),
    .flexo_tap_data   ('0),
    .flexo_tap_valid  (8'h00),
    .flexo_tap_frame  (24'h000000),
    .flexo_tap_mfm    (8'h00),
    .mgmt_in_data     (mgmt_in_data),
    .mgmt_in_valid    (mgmt_in_valid),
    .mgmt_in_ready    (mgmt_in_ready),
    .mgmt_out_data    (mgmt_out_data),
    .mgmt_out_valid   (mgmt_out_valid),
    .mgmt_out_ready   (1'b1),
    .mgmt_out_channel (mgmt_out_channel),
    .mgmt_out_sof     (mgmt_out_sof),
    .mgmt_out_eof     (mgmt_out_eof),
    .mgmt_out_bytes   (mgmt_out_bytes),
    .mgmt_out_status  (mgmt_out_status)
  );

  always #0.5 clk_1g = ~clk_1g;

  task automatic report(input string name, input bit unknown, input string value);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 50) begin
        $display("FOUR-STATE UNKNOWN %0t %s %s", $realtime, name, value);
      end
    end
  endtask

  // RESET ARMING
  // Outputs are judged from the edge at which every domain has seen its reset.
  always @(posedge clk_1g) begin
    if (rst_n === 1'b0) begin
      low_edges <= low_edges + 1;
    end
    if (low_edges >= RESET_ACTED) begin
      armed <= 1'b1;
    end
    if (armed) begin
      report("clk_d4", $isunknown(`DIVIDED_CLOCK), $sformatf("%b", `DIVIDED_CLOCK));
    end
  end

  // OUTPUT CHECK
  // scan_out is not checked. Once the chains are stitched it shows the last flop of each chain in
  // functional mode, and that can be a data register without reset.
  always @(posedge `DIVIDED_CLOCK) begin
    if (armed) begin
      #0.1;
      edges++;
      report("mgmt_in_ready", $isunknown(mgmt_in_ready), $sformatf("%b", mgmt_in_ready));
      report("mgmt_out_valid", $isunknown(mgmt_out_valid), $sformatf("%b", mgmt_out_valid));
      report("mgmt_out_sof", $isunknown(mgmt_out_sof), $sformatf("%b", mgmt_out_sof));
      report("mgmt_out_eof", $isunknown(mgmt_out_eof), $sformatf("%b", mgmt_out_eof));
      report("mgmt_out_status", $isunknown(mgmt_out_status), $sformatf("%b", mgmt_out_status));
      report("mgmt_out_bytes", $isunknown(mgmt_out_bytes), $sformatf("%b", mgmt_out_bytes));
      report("mgmt_out_channel", $isunknown(mgmt_out_channel), $sformatf("%b", mgmt_out_channel));
    end
  end

  // RESPONSE
  always @(posedge `DIVIDED_CLOCK) begin
    if (mgmt_out_valid === 1'b1 && mgmt_out_channel === 6'd63) begin
      $display("FOUR-STATE RESPONSE %0t %h", $realtime, mgmt_out_data);
    end
  end

  // STIMULUS
  initial begin
    $timeformat(-9, 1, "", 0);

    repeat (4) @(negedge clk_1g);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_1g);
    rst_n = 1'b1;

    // The release edge is at most seven edges after rst_n is sampled high, and div_sync must come after it
    repeat (16) @(negedge clk_1g);
    div_sync = 1'b1;
    @(negedge clk_1g);
    div_sync = 1'b0;

    fork
      begin
        wait (mgmt_in_ready === 1'b1);
        @(negedge clk_1g);
        mgmt_in_data = READ_STATUS;
        mgmt_in_valid = 1'b1;
        do begin
          @(posedge `DIVIDED_CLOCK);
        end while (mgmt_in_ready !== 1'b1);
        @(negedge clk_1g);
        mgmt_in_valid = 1'b0;
        mgmt_in_data = '0;
      end
      begin
        repeat (WAIT_CYCLES) @(negedge clk_1g);
        $display("FOUR-STATE TIMEOUT mgmt_in_ready never rose after div_sync");
      end
    join_any
    disable fork;

    while ($realtime < RUN_CYCLES) begin
      @(negedge clk_1g);
    end
    $display("FOUR-STATE EDGES %0d", edges);
    $display("FOUR-STATE END %0d", unknowns);
    $finish;
  end

endmodule
