// ============================================================================
// dmem_tb_pkg.sv                        Testbench types and functions
// ============================================================================

`timescale 1ns / 1ps

package dmem_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and specification figures
  // --------------------------------------------------------------------------

  localparam int          DOUBLEWORDS           = 4096;
  localparam int          BANKS                 = 16;
  localparam int          ROWS                  = 256;
  localparam int          CONFLICT_FREE_LATENCY = 7;
  localparam int          FORWARD_LATENCY       = 3;
  localparam int          LATENCY_LIMIT         = 8;
  localparam int          CSR_BOUND_CYCLES      = 24;
  localparam logic [31:0] ID_VALUE              = 32'h444D_0001;
  localparam int          WATERMARK_RESET       = 8;
  localparam int          WATERMARK_MAX         = 16;

  // Reset edges, counted in edges of the domain's clock after its reset
  // input falls or rises. A fall or rise less than RESET_WINDOW_PERCENT of a
  // period before an edge is close to it and may take one edge more.
  localparam int          CORE_PORT_CLOSE_EDGE  = 2;
  localparam int          CORE_PORT_OPEN_EDGE   = 4;
  localparam int          CSR_ACK_CLOSE_EDGE    = 2;
  localparam int          CSR_ACK_OPEN_EDGE     = 5;
  localparam int          RESET_WINDOW_PERCENT  = 10;

  // A read waiting when core_rst_n falls is acknowledged within
  // CORE_RESET_ACK_CYCLES, and while the core domain is held in reset every
  // transfer in the cycle after its request. Elsewhere a transfer counts as
  // acknowledged at once within CSR_ACK_CYCLES.
  localparam int          CORE_RESET_ACK_CYCLES = 6;
  localparam int          CORE_HELD_ACK_CYCLES  = 1;
  localparam int          CSR_ACK_CYCLES        = 2;

  // Cycles from the edge that accepts a store to the edge that writes it
  localparam int          STORE_WRITE_BOUND     = 830;

  // Cycles without a drain grant after which the store at the head of the
  // buffer takes priority for its bank, and cycles it can spend at the head,
  // its grant included
  localparam int          AGE_LIMIT             = 8;
  localparam int          HEAD_CYCLE_BOUND      = AGE_LIMIT + 19;

  // Rows written by DMA; core traffic stays below them
  localparam int          DMA_ROW_FIRST         = 224;
  localparam int          CORE_ROW_LAST         = 223;

  // Register indices
  localparam logic [5:0]  REG_ID                = 6'h00;
  localparam logic [5:0]  REG_WATERMARK         = 6'h01;
  localparam logic [5:0]  REG_LOAD_COUNT        = 6'h02;
  localparam logic [5:0]  REG_STORE_COUNT       = 6'h03;
  localparam logic [5:0]  REG_FORWARD_COUNT     = 6'h04;
  localparam logic [5:0]  REG_HOLD_CYCLES       = 6'h05;
  localparam logic [5:0]  REG_STALL_CYCLES      = 6'h06;
  localparam logic [5:0]  REG_DMA_COUNT         = 6'h07;

  // Load check flags
  localparam int          FLAG_MEASURE          = 1;
  localparam int          FLAG_EXACT_LATENCY    = 2;
  localparam int          FLAG_FORWARD_LATENCY  = 4;
  localparam int          FLAG_PROBE            = 8;
  localparam int          FLAG_RESOLVE          = 16;
  localparam int          FLAG_FIRST            = 32;
  localparam int          FLAG_MARK             = 64;
  localparam int          FLAG_LATENCY_LIMIT    = 128;
  localparam int          FLAG_WRITE_BOUND      = 256;

  // --------------------------------------------------------------------------
  // Port transactions
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        valid;
    logic [1:0]  op;
    logic [31:0] addr;
    logic [63:0] wdata;
    logic [7:0]  be;
    logic [5:0]  tag;
    int          flags;
  } slot_t;

  typedef struct packed {
    slot_t slot0;
    slot_t slot1;
    bit    bubble;
  } packet_t;

  // One value a doubleword held; clear known bits still hold the power-up content
  typedef struct packed {
    logic [63:0] value;
    logic [7:0]  known;
  } version_t;

  typedef struct packed {
    logic        write;
    logic [11:0] dw;
    logic [63:0] wdata;
    logic [7:0]  be;
    int          exact_until;
    bit          fresh;
    version_t    expected;
  } dma_t;

  typedef struct packed {
    logic [5:0]  tag;
    logic [11:0] dw;
    logic [7:0]  be;
    logic        sign;
    version_t    snap;
    int          accept_cycle;
    int          flags;
    int          serial;
  } load_t;

  typedef struct packed {
    logic [11:0] dw;
    version_t    snap;
    int          write_seq;
    int          accept_cycle;
    int          exact_until;
    bit          fresh;
  } dma_read_t;

  // Store whose SRAM write is checked against the bound
  typedef struct packed {
    logic [11:0] dw;
    logic [63:0] wdata;
    logic [7:0]  be;
    int          accept_cycle;
  } bounded_store_t;

  typedef struct packed {
    logic        write;
    logic [5:0]  addr;
    logic [31:0] wdata;
  } csr_t;

  // --------------------------------------------------------------------------
  // Data functions
  // --------------------------------------------------------------------------

  function automatic logic [63:0] merge_bytes(input logic [63:0] old_value,
                                              input logic [63:0] wdata,
                                              input logic [7:0]  be);
    logic [63:0] result;
    result = old_value;
    for (int i = 0; i < 8; i++)
      if (be[i])
        result[8*i +: 8] = wdata[8*i +: 8];
    return result;
  endfunction

  function automatic int lowest_set(input logic [7:0] be);
    for (int i = 0; i < 8; i++)
      if (be[i])
        return i;
    return 0;
  endfunction

  function automatic int highest_set(input logic [7:0] be);
    for (int i = 7; i >= 0; i--)
      if (be[i])
        return i;
    return 0;
  endfunction

  // Lane select, shift down and extension of a load result
  function automatic logic [63:0] load_result(input logic [63:0] doubleword,
                                              input logic [7:0]  be,
                                              input logic        sign);
    logic [63:0] masked;
    int          lo;
    int          hi;
    int          top;
    masked = '0;
    if (be == 8'h00)
      return '0;
    for (int i = 0; i < 8; i++)
      if (be[i])
        masked[8*i +: 8] = doubleword[8*i +: 8];
    lo = lowest_set(be);
    hi = highest_set(be);
    masked = masked >> (8 * lo);
    top = 8 * (hi - lo) + 7;
    if (sign)
      for (int b = top + 1; b < 64; b++)
        masked[b] = masked[top];
    return masked;
  endfunction

  function automatic logic [11:0] doubleword_of(input logic [31:0] addr);
    return addr[14:3];
  endfunction

  function automatic logic [11:0] make_dw(input int bank, input int row);
    return {row[7:0], bank[3:0]};
  endfunction

  function automatic int bank_of(input logic [11:0] dw);
    return int'(dw[3:0]);
  endfunction

  function automatic int row_of(input logic [11:0] dw);
    return int'(dw[11:4]);
  endfunction

  function automatic string hex64(input logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

endpackage
