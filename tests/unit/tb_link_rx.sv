// Unit testbench of link_rx: DDR bytes with gaps, pointer crossing at unrelated clocks, credits and holds.
`timescale 1ns/1ps

module tb_link_rx;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         link_clk = 1'b0;
  logic         link_rst_n = 1'b0;
  logic         link_valid = 1'b0;
  logic [7:0]   link_d = '0;
  logic         link_credit;
  logic         hold = 1'b0;
  logic         link_hold = 1'b0;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         rec_ready = 1'b0;
  logic         credit_return = 1'b0;
  logic         credit_enable = 1'b0;

  real core_half = 3.75;
  real link_half = 10.0;

  always #(core_half) clk = ~clk;
  always #(link_half) link_clk = ~link_clk;

  link_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_por_rst_n(link_rst_n),
    .link_valid    (link_valid),
    .link_d        (link_d),
    .link_credit   (link_credit),
    .hold          (hold),
    .link_hold     (link_hold),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready),
    .credit_return (credit_return),
    .credit_enable (credit_enable),
    .test_mode     (1'b0)
  );

  int errors = 0;

  // CONTROLLER MODEL
  // Bytes are launched a quarter period after each edge and captured on the next edge.

  logic [127:0] sent [4096];
  int           sent_count = 0;
  int           received_count = 0;
  int           credits = 0;
  int           credit_cycles = 0;
  int           gap_percent = 30;
  logic         sending = 1'b0;
  logic         garbage = 1'b0;

  always @(posedge link_clk) begin
    if (link_credit) begin
      credits++;
      credit_cycles++;
    end
  end

  task automatic launch(input logic valid, input logic [7:0] data);
    @(link_clk);
    #(link_half / 2.0);
    link_valid = valid;
    link_d = data;
  endtask

  task automatic send_record(input logic [127:0] r);
    int b;
    while (credits == 0) @(posedge link_clk);
    credits--;
    sent[sent_count] = r;
    sent_count++;
    b = 0;
    while (b < 16) begin
      if (($urandom % 100) < gap_percent) begin
        launch(1'b0, 8'($urandom));
      end else begin
        launch(1'b1, r[8*b +: 8]);
        b++;
      end
    end
    launch(1'b0, 8'($urandom));
  endtask

  always @(posedge link_clk) begin
    if (link_rst_n && !link_hold && dut.fifo_full && (dut.rise_valid || dut.fall_valid)) begin
      $display("ERROR: byte pair dropped at a full FIFO");
      errors++;
    end
  end

  // CORE MODEL

  int ready_delay = 0;
  int return_pending = 0;

  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      if (received_count >= sent_count) begin
        $display("ERROR: record %0d received but not sent", received_count);
        errors++;
      end else if (rec_data !== sent[received_count]) begin
        $display("ERROR: record %0d is %h, expected %h", received_count, rec_data, sent[received_count]);
        errors++;
      end
      received_count++;
      return_pending++;
      rec_ready <= 1'b0;
      ready_delay = $urandom % 6;
    end else if (rec_valid) begin
      if (ready_delay == 0) begin
        rec_ready <= 1'b1;
      end else begin
        ready_delay--;
      end
    end
    if (hold) begin
      return_pending = 0;
    end
  end

  int initial_credits = 0;
  int pulses = 0;

  always @(posedge clk) begin
    credit_return <= 1'b0;
    if (!hold && credit_enable) begin
      if (initial_credits > 0) begin
        credit_return <= 1'b1;
        initial_credits--;
        pulses++;
      end else if (return_pending > 0 && ($urandom % 4) == 0) begin
        credit_return <= 1'b1;
        return_pending--;
        pulses++;
      end
    end
  end

  // PHASES

  task automatic run_traffic(input int records);
    for (int i = 0; i < records; i++) begin
      send_record({$urandom, $urandom, $urandom, $urandom});
    end
  endtask

  task automatic settle_and_check(input string name, input int phase_start_errors);
    repeat (200) @(posedge clk);
    if (received_count != sent_count) begin
      $display("ERROR: %s: %0d records received, %0d sent", name, received_count, sent_count);
      errors++;
    end
    if (credit_cycles != pulses) begin
      $display("ERROR: %s: %0d credit cycles on the link for %0d credits returned", name,
               credit_cycles, pulses);
      errors++;
    end
    $display("%s %s (records %0d, credits %0d)", (errors == phase_start_errors) ? "PASS" : "FAIL",
             name, received_count, credit_cycles);
  endtask

  task automatic start_phase(input real core_period, input real link_period);
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    credit_enable = 1'b0;
    core_half = core_period / 2.0;
    link_half = link_period / 2.0;
    sent_count = 0;
    received_count = 0;
    credits = 0;
    credit_cycles = 0;
    pulses = 0;
    return_pending = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge link_clk);
    link_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    credit_enable = 1'b1;
    initial_credits = 128;
  endtask

  // Both holds overlap for longer than the synchronizers, while garbage arrives
  task automatic run_hold();
    int start_errors;
    start_errors = errors;
    fork
      send_record({$urandom, $urandom, $urandom, $urandom});
      begin
        repeat (30) @(posedge clk);
        hold = 1'b1;
        @(posedge link_clk);
        link_hold = 1'b1;
      end
    join
    sent_count = received_count;
    repeat (8) begin
      launch(1'b1, 8'($urandom));
    end
    launch(1'b0, 8'd0);
    repeat (10) @(posedge link_clk);
    if (rec_valid) begin
      $display("ERROR: rec_valid during hold");
      errors++;
    end
    @(posedge link_clk);
    link_hold = 1'b0;
    repeat (2) @(posedge clk);
    hold = 1'b0;
    credits = 0;
    credit_cycles = 0;
    pulses = 0;
    initial_credits = 128;
    repeat (400) @(posedge link_clk);
    if (credits != 128) begin
      $display("ERROR: %0d credits after the holds, expected 128", credits);
      errors++;
    end
    send_record({$urandom, $urandom, $urandom, $urandom});
    run_traffic(20);
    settle_and_check("holds in mid-record, then traffic", start_errors);
  endtask

  initial begin
    int start_errors;

    start_errors = errors;
    start_phase(7.5, 20.0);
    run_traffic(60);
    settle_and_check("link 20.0 ns, core 7.5 ns, gaps", start_errors);

    start_errors = errors;
    gap_percent = 0;
    start_phase(7.5, 17.9);
    run_traffic(60);
    settle_and_check("link 17.9 ns, core 7.5 ns, no gaps", start_errors);

    start_errors = errors;
    gap_percent = 10;
    start_phase(9.1, 23.3);
    run_traffic(60);
    settle_and_check("link 23.3 ns, core 9.1 ns", start_errors);

    gap_percent = 30;
    start_phase(7.5, 20.0);
    run_traffic(10);
    run_hold();

    $display("%s tb_link_rx: %0d errors", (errors == 0) ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_link_rx: timeout");
    $finish;
  end

endmodule
