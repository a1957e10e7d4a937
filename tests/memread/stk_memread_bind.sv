// ----------------------------------------------------------------------
// stk_memread_bind.sv   Memory read data spoiled outside their cycle
// ----------------------------------------------------------------------

// Bound into every memory wrapper, in simulation only. A gated memory
// holds its read data, so a reader a cycle late would still take the right
// word. In every cycle but the one after an enabled read, the wrapper's
// read data are therefore forced to the macro's output XOR a nonzero word.

`timescale 1ns / 1ps

// ----------------------------------------------------------------------
// Read cycle and spoil word of one read port
// ----------------------------------------------------------------------

module stk_memread_window #(
  parameter int    WIDTH = 64,
  parameter string KIND  = "memory"
) (
  input  logic             clk,
  input  logic             read,
  output logic             spoil,
  output logic [WIDTH-1:0] noise
);

  logic   read_cycle = 1'b0;
  longint reads      = 0;
  longint spoiled    = 0;

  // Each xorshift step is invertible, so the word never becomes zero and
  // every spoiled bit pattern differs from the macro's output.
  initial noise = WIDTH'(64'h9e37_79b9_7f4a_7c15);

  always @(posedge clk) begin
    read_cycle <= read === 1'b1;
    reads      <= reads + longint'(read === 1'b1);
    spoiled    <= spoiled + longint'(!read_cycle);
    noise      <= step(noise);
  end

  assign spoil = !read_cycle;

  function automatic logic [WIDTH-1:0] step(input logic [WIDTH-1:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  final $display("memory read: %s %m %0d reads %0d cycles spoiled", KIND, reads, spoiled);

endmodule

// ----------------------------------------------------------------------
// Single-port SRAM wrappers
// ----------------------------------------------------------------------

module stk_ram_256x64_spoil (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [63:0] macro_data
);

  logic        spoil;
  logic [63:0] noise;

  stk_memread_window #(.WIDTH(64), .KIND("stk_ram_256x64")) u_window (
    .clk   (clk),
    .read  (enable && !write),
    .spoil (spoil),
    .noise (noise)
  );

  initial forever begin
    if (spoil)
      force stk_ram_256x64.read_data = macro_data ^ noise;
    else
      release stk_ram_256x64.read_data;
    @(spoil);
  end

endmodule

module stk_ram_256x128_spoil (
  input logic         clk,
  input logic         enable,
  input logic         write,
  input logic [127:0] macro_data
);

  logic         spoil;
  logic [127:0] noise;

  stk_memread_window #(.WIDTH(128), .KIND("stk_ram_256x128")) u_window (
    .clk   (clk),
    .read  (enable && !write),
    .spoil (spoil),
    .noise (noise)
  );

  initial forever begin
    if (spoil)
      force stk_ram_256x128.read_data = macro_data ^ noise;
    else
      release stk_ram_256x128.read_data;
    @(spoil);
  end

endmodule

module stk_ram_64x21_spoil (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [20:0] macro_data
);

  logic        spoil;
  logic [20:0] noise;

  stk_memread_window #(.WIDTH(21), .KIND("stk_ram_64x21")) u_window (
    .clk   (clk),
    .read  (enable && !write),
    .spoil (spoil),
    .noise (noise)
  );

  initial forever begin
    if (spoil)
      force stk_ram_64x21.read_data = macro_data ^ noise;
    else
      release stk_ram_64x21.read_data;
    @(spoil);
  end

endmodule

// ----------------------------------------------------------------------
// Register file wrapper, read port
// ----------------------------------------------------------------------

module stk_regfile_64x64_spoil (
  input logic        read_clk,
  input logic        read,
  input logic [63:0] macro_data
);

  logic        spoil;
  logic [63:0] noise;

  stk_memread_window #(.WIDTH(64), .KIND("stk_regfile_64x64")) u_window (
    .clk   (read_clk),
    .read  (read),
    .spoil (spoil),
    .noise (noise)
  );

  initial forever begin
    if (spoil)
      force stk_regfile_64x64.read_data = macro_data ^ noise;
    else
      release stk_regfile_64x64.read_data;
    @(spoil);
  end

endmodule

// ----------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------

bind stk_ram_256x64 stk_ram_256x64_spoil u_memread (
  .clk        (clk),
  .enable     (enable),
  .write      (write),
  .macro_data (u_macro.rd_out)
);

bind stk_ram_256x128 stk_ram_256x128_spoil u_memread (
  .clk        (clk),
  .enable     (enable),
  .write      (write),
  .macro_data (u_macro.rd_out)
);

bind stk_ram_64x21 stk_ram_64x21_spoil u_memread (
  .clk        (clk),
  .enable     (enable),
  .write      (write),
  .macro_data (u_macro.rd_out)
);

bind stk_regfile_64x64 stk_regfile_64x64_spoil u_memread (
  .read_clk   (read_clk),
  .read       (read),
  .macro_data (u_macro.rdata_out)
);
