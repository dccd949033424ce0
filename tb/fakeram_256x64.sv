module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  logic [63:0] stuck_mask;

  // +sram_stuck makes bit 5 of address 17 read as 0 in every instance
  initial begin
    stuck_mask = '1;
    if ($test$plusargs("sram_stuck")) begin
      stuck_mask[5] = 1'b0;
    end
  end

  // an unknown enable or address spoils the whole array, as on silicon
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        if (addr_in == 8'd17) begin
          rd_out <= mem[addr_in] & stuck_mask;
        end else begin
          rd_out <= mem[addr_in];
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
