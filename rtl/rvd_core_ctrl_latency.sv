// Block latency monitor

module rvd_core_ctrl_latency (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_start,
  input  logic        block_end,
  output logic [7:0]  lowest,
  output logic [7:0]  highest
);

  logic [7:0]      cycle;
  logic [3:0][7:0] stamp;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic            stamp_valid;
  logic [7:0]      span;
  logic            span_valid;

  assign stamp_valid = write_pointer != read_pointer;

  // Stamp each block start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle         <= 8'd0;
      write_pointer <= 3'd0;
    end else begin
      cycle <= cycle + 8'd1;
      if (block_start) begin
        write_pointer <= write_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      stamp[write_pointer[1:0]] <= cycle;
    end
  end

  // Measure each block end against the oldest stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      span_valid   <= 1'b0;
    end else begin
      span_valid <= block_end & stamp_valid;
      if (block_end & stamp_valid) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    span <= cycle - stamp[read_pointer[1:0]];
  end

  // Keep the extremes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest  <= 8'hFF;
      highest <= 8'h00;
    end else if (span_valid) begin
      if (span < lowest) begin
        lowest <= span;
      end
      if (span > highest) begin
        highest <= span;
      end
    end
  end

endmodule
