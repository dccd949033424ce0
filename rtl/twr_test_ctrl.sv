module twr_test_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       mbist_en,
  output logic       mbist_start,
  input  logic [7:0] slice_done,
  input  logic [7:0] slice_fail,
  output logic       mbist_done,
  output logic       mbist_fail
);

  // start follows the enable one cycle later, so every engine sees it rise while its enable is high
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= mbist_en;
    end
  end

  // gather the engines
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= &slice_done;
      mbist_fail <= |slice_fail;
    end
  end

endmodule
