// Netlist reset testbench

`timescale 1ns / 1ps

module netlist_reset_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          cmd_ready [4];
  wire          rsp_valid [4];
  wire  [63:0]  rsp_data [4];
  wire  [7:0]   rsp_tag [4];
  wire  [3:0]   rsp_status [4];
  wire          mem_req_valid;
  wire          mem_req_write;
  wire          mem_req_last;
  wire  [4:0]   mem_req_id;
  wire  [27:0]  mem_req_addr;
  wire  [255:0] mem_req_data;
  wire          mem_fill_ready;
  wire  [15:0]  scan_out;

  // Idle engines and controller, scan off
  menton_fsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .cmd0_valid     (1'b0),
    .cmd0_data      (96'd0),
    .cmd0_ready     (cmd_ready[0]),
    .cmd1_valid     (1'b0),
    .cmd1_data      (96'd0),
    .cmd1_ready     (cmd_ready[1]),
    .cmd2_valid     (1'b0),
    .cmd2_data      (96'd0),
    .cmd2_ready     (cmd_ready[2]),
    .cmd3_valid     (1'b0),
    .cmd3_data      (96'd0),
    .cmd3_ready     (cmd_ready[3]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_data      (rsp_data[0]),
    .rsp0_tag       (rsp_tag[0]),
    .rsp0_status    (rsp_status[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_data      (rsp_data[1]),
    .rsp1_tag       (rsp_tag[1]),
    .rsp1_status    (rsp_status[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_data      (rsp_data[2]),
    .rsp2_tag       (rsp_tag[2]),
    .rsp2_status    (rsp_status[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_data      (rsp_data[3]),
    .rsp3_tag       (rsp_tag[3]),
    .rsp3_status    (rsp_status[3]),
    .mem_req_valid  (mem_req_valid),
    .mem_req_write  (mem_req_write),
    .mem_req_last   (mem_req_last),
    .mem_req_id     (mem_req_id),
    .mem_req_addr   (mem_req_addr),
    .mem_req_data   (mem_req_data),
    .mem_req_ready  (1'b1),
    .mem_fill_valid (1'b0),
    .mem_fill_id    (5'd0),
    .mem_fill_last  (1'b0),
    .mem_fill_data  (256'd0),
    .mem_fill_ready (mem_fill_ready)
  );

  // Core clock
  always #0.5555 clk = ~clk;

  int           reset_cycles = 3;
  int           checked_cycles = 20;
  int           unknown = 0;
  int           other_unknown = 0;
  string        first_unknown = "";

  // Control outputs, by name
  string        control_names [10] = '{"cmd0_ready", "cmd1_ready", "cmd2_ready", "cmd3_ready",
                                       "rsp0_valid", "rsp1_valid", "rsp2_valid", "rsp3_valid",
                                       "mem_req_valid", "mem_fill_ready"};

  function automatic logic [9:0] controls();
    return {mem_fill_ready, mem_req_valid, rsp_valid[3], rsp_valid[2], rsp_valid[1], rsp_valid[0],
            cmd_ready[3], cmd_ready[2], cmd_ready[1], cmd_ready[0]};
  endfunction

  // Count the unknown bits of the other outputs
  function automatic int others();
    int count = 0;
    logic [354:0] word;
    word = {mem_req_write, mem_req_last, mem_req_id, mem_req_addr, mem_req_data, scan_out,
            rsp_tag[0], rsp_tag[1], rsp_tag[2], rsp_tag[3], rsp_status[0], rsp_status[1], rsp_status[2], rsp_status[3]};
    foreach (word[i]) if (word[i] !== 1'b0 && word[i] !== 1'b1) count++;
    for (int port = 0; port < 4; port++)
      foreach (rsp_data[port][i]) if (rsp_data[port][i] !== 1'b0 && rsp_data[port][i] !== 1'b1) count++;
    return count;
  endfunction

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("checked_cycles=%d", checked_cycles));
    $display("netlist reset: rst_n low for %0d rising edges from an unknown start, then %0d cycles checked",
             reset_cycles, checked_cycles);

    // Hold reset for the given number of rising edges
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;

    // Check every control output after each rising edge from the release on
    for (int cycle = 0; cycle < checked_cycles; cycle++) begin
      logic [9:0] word;
      int count;
      @(negedge clk);
      word = controls();
      count = 0;
      for (int i = 0; i < 10; i++) begin
        if (word[i] !== 1'b0 && word[i] !== 1'b1) begin
          count++;
          if (first_unknown == "") first_unknown = $sformatf("%s is %b at cycle %0d after the release", control_names[i], word[i], cycle);
        end
      end
      unknown += count;
      other_unknown = others();
      if (cycle == 0 || cycle == checked_cycles - 1 || count > 0)
        $display("netlist reset: cycle %0d after the release, %0d of 10 control outputs unknown, %0d other output bits unknown",
                 cycle, count, other_unknown);
    end

    // Verdict on the control outputs; the other outputs are reported only
    $display("netlist reset: control outputs at the end: cmd_ready %b%b%b%b, rsp_valid %b%b%b%b, mem_req_valid %b, mem_fill_ready %b",
             cmd_ready[0], cmd_ready[1], cmd_ready[2], cmd_ready[3], rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3],
             mem_req_valid, mem_fill_ready);
    if (unknown == 0) begin
      $display("NETLIST RESET PASS");
    end else begin
      $error("%0d unknown control output samples, first: %s", unknown, first_unknown);
      $display("NETLIST RESET FAIL");
    end
    $finish;
  end
endmodule
