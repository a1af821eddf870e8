// Random accesses through the three SRAM wrappers on both ports, checked against a copy of the memory.
`timescale 1ns/1ps
module tb_sram;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // SHARED STIMULUS
  // All three wrappers see the same requests, each keeping the low bits of one 64-bit word.
  logic mem_en = 1'b0;
  logic write_en = 1'b0;
  logic read_en = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic bist_en = 1'b0;
  logic bist_mem_en = 1'b0;
  logic bist_write_en = 1'b0;
  logic bist_read_en = 1'b0;
  logic [7:0] bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [31:0] rdata_32;
  logic [47:0] rdata_48;
  logic [63:0] rdata_64;

  sram_256x32 u_sram_32 (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .mem_en(mem_en), .write_en(write_en), .read_en(read_en), .addr(addr), .wdata(wdata[31:0]), .rdata(rdata_32),
    .bist_en(bist_en), .bist_mem_en(bist_mem_en), .bist_write_en(bist_write_en), .bist_read_en(bist_read_en),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata[31:0])
  );

  sram_256x48 u_sram_48 (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .mem_en(mem_en), .write_en(write_en), .read_en(read_en), .addr(addr), .wdata(wdata[47:0]), .rdata(rdata_48),
    .bist_en(bist_en), .bist_mem_en(bist_mem_en), .bist_write_en(bist_write_en), .bist_read_en(bist_read_en),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata[47:0])
  );

  sram_256x64 u_sram_64 (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .mem_en(mem_en), .write_en(write_en), .read_en(read_en), .addr(addr), .wdata(wdata), .rdata(rdata_64),
    .bist_en(bist_en), .bist_mem_en(bist_mem_en), .bist_write_en(bist_write_en), .bist_read_en(bist_read_en),
    .bist_addr(bist_addr), .bist_wdata(bist_wdata)
  );

  // GATE ENABLES
  // At each edge where the read register's gate is closed, the register must
  // already hold what a load would give, and zero while rst_n is low.
  always @(posedge clk) begin
    assert (u_sram_32.u_read_gate.enable ||
            rdata_32 == (!rst_n ? 32'd0 : u_sram_32.read_pending ? u_sram_32.macro_dout : rdata_32))
      else $error("sram_256x32 read register gate closed on a load");
    assert (u_sram_48.u_read_gate.enable ||
            rdata_48 == (!rst_n ? 48'd0 : u_sram_48.read_pending ? u_sram_48.macro_dout : rdata_48))
      else $error("sram_256x48 read register gate closed on a load");
    assert (u_sram_64.u_read_gate.enable ||
            rdata_64 == (!rst_n ? 64'd0 : u_sram_64.read_pending ? u_sram_64.macro_dout : rdata_64))
      else $error("sram_256x64 read register gate closed on a load");
  end

  // REFERENCE
  // A read (or a write with read enable, which the macro writes through) is seen
  // on rdata after the second edge, and rdata then holds until the next read.
  logic [63:0] memory [0:255];
  logic [63:0] returned = '0;
  logic [63:0] expected = '0;
  logic returning = 1'b0;
  int errors = 0;
  int reads = 0;
  int bist_reads = 0;

  always @(posedge clk) begin
    logic active_mem_en;
    logic active_write_en;
    logic active_read_en;
    logic [7:0] active_addr;
    logic [63:0] active_wdata;
    active_mem_en = bist_en ? bist_mem_en : mem_en;
    active_write_en = bist_en ? bist_write_en : write_en;
    active_read_en = bist_en ? bist_read_en : read_en;
    active_addr = bist_en ? bist_addr : addr;
    active_wdata = bist_en ? bist_wdata : wdata;
    if (returning) begin
      expected <= returned;
    end
    returning <= 1'b0;
    if (rst_n && active_mem_en) begin
      if (active_write_en) begin
        memory[active_addr] <= active_wdata;
      end
      if (active_read_en) begin
        returned <= active_write_en ? active_wdata : memory[active_addr];
        returning <= 1'b1;
        if (bist_en) begin
          bist_reads++;
        end else begin
          reads++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && (rdata_32 !== expected[31:0] || rdata_48 !== expected[47:0] || rdata_64 !== expected)) begin
      if (errors < 5) begin
        $display("ERROR at %0t: rdata %h %h %h, want %h", $time, rdata_32, rdata_48, rdata_64, expected);
      end
      errors++;
    end
  end

  // STIMULUS
  // Runs of idle cycles between accesses, and BIST phases of a few hundred cycles.
  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int i = 0; i < 256; i++) begin
      mem_en = 1'b1;
      write_en = 1'b1;
      read_en = 1'b0;
      addr = 8'(i);
      wdata = {$urandom, $urandom};
      @(posedge clk);
      #1;
    end
    mem_en = 1'b0;
    for (int t = 0; t < CYCLES; t++) begin
      if (t % 2000 == 1000) begin
        bist_en = 1'b1;
      end else if (t % 2000 == 1600) begin
        bist_en = 1'b0;
      end
      mem_en = 1'b0;
      write_en = 1'($urandom);
      read_en = 1'($urandom);
      addr = 8'($urandom);
      wdata = {$urandom, $urandom};
      bist_mem_en = 1'b0;
      bist_write_en = 1'($urandom);
      bist_read_en = 1'($urandom);
      bist_addr = 8'($urandom);
      bist_wdata = {$urandom, $urandom};
      if ($urandom_range(0, 3) != 0) begin
        mem_en = ($urandom_range(0, 3) != 0);
        bist_mem_en = ($urandom_range(0, 3) != 0);
      end
      @(posedge clk);
      #1;
    end
    repeat (3) @(posedge clk);
    $display("tb_sram: %0d reads and %0d BIST reads checked, %0d errors", reads, bist_reads, errors);
    if (errors == 0 && reads > 1000 && bist_reads > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
