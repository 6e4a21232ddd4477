// BIST slave: applies the sequencer's operations to the five SRAMs and keeps a fail flag for each.
// Every SRAM BIST pin comes from a register here, one cycle after the pin registers. A read is
// checked two cycles after it is applied, against the A_DOUT register of each SRAM.
module part_bist_slave
  import eqam_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bist_en,
  input  logic                      bist_valid,
  input  logic                      bist_write,
  input  logic [9:0]                bist_addr,
  input  logic                      bist_value,

  output logic                      sram_bist_en,
  output logic [CHANNELS-1:0]       bank_men,
  output logic                      ctx_men,
  output logic                      sram_wen,
  output logic                      sram_ren,
  output logic [9:0]                sram_addr,
  output logic [CHANNELS:0]         sram_value,

  input  logic [CHANNELS-1:0][63:0] bank_dout,
  input  logic [31:0]               ctx_dout,
  output logic [CHANNELS:0]         fail
);

  logic low_half;

  assign low_half = (bist_addr < 10'd512);

  // A_BIST_EN has no reset. A core reset clears the memory enables and bist_en at once, so
  // A_BIST_EN falls on the next edge and the SRAMs keep their idle cycle before the change.
  always_ff @(posedge clk)
    sram_bist_en <= bist_en;

  // the data value has one register per SRAM to split the fan-out
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_men     <= '0;
      ctx_men      <= 1'b0;
      sram_wen     <= 1'b0;
      sram_ren     <= 1'b0;
      sram_addr    <= '0;
      sram_value   <= '0;
    end else begin
      bank_men     <= {CHANNELS{bist_en && bist_valid}};
      ctx_men      <= bist_en && bist_valid && low_half;
      sram_wen     <= bist_write;
      sram_ren     <= !bist_write;
      sram_addr    <= bist_addr;
      sram_value   <= {(CHANNELS + 1){bist_value}};
    end

  // read check pipeline: applied, data in the SRAM output, data in the A_DOUT register
  logic       check_bank_1, check_bank_2;
  logic       check_ctx_1,  check_ctx_2;
  logic       expect_1,     expect_2;
  logic       enable_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_bank_1 <= 1'b0;
      check_bank_2 <= 1'b0;
      check_ctx_1  <= 1'b0;
      check_ctx_2  <= 1'b0;
      expect_1     <= 1'b0;
      expect_2     <= 1'b0;
      enable_last  <= 1'b0;
    end else begin
      check_bank_1 <= bank_men[0] && sram_ren;
      check_bank_2 <= check_bank_1;
      check_ctx_1  <= ctx_men && sram_ren;
      check_ctx_2  <= check_ctx_1;
      expect_1     <= sram_value[0];
      expect_2     <= expect_1;
      enable_last  <= bist_en;
    end

  // sticky flags, banks first, cleared when BIST is switched on
  logic [CHANNELS:0] mismatch;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank_check
    assign mismatch[c] = check_bank_2 && (bank_dout[c] != {64{expect_2}});
  end
  assign mismatch[CHANNELS] = check_ctx_2 && (ctx_dout != {32{expect_2}});

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fail <= '0;
    else if (bist_en && !enable_last)
      fail <= '0;
    else
      fail <= fail | mismatch;

endmodule
