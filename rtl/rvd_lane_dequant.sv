// Lane dequantizer and weight table

module rvd_lane_dequant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        level_valid,
  input  logic        level_write,
  input  logic        level_first,
  input  logic        level_end,
  input  logic [1:0]  level_slot,
  input  logic [1:0]  level_plane,
  input  logic [5:0]  level_position,
  input  logic [12:0] level_value,
  input  logic [6:0]  level_factor,
  input  logic        weight_valid,
  input  logic        weight_write,
  input  logic [5:0]  weight_addr,
  input  logic [27:0] weight_wdata,
  output logic [27:0] weight_rdata,
  output logic        coef_valid,
  output logic        coef_write,
  output logic        coef_first,
  output logic        coef_end,
  output logic [1:0]  coef_slot,
  output logic [5:0]  coef_index,
  output logic [15:0] coef_value,
  output logic        busy
);

  logic [5:0]  raster;
  logic        table_enable;
  logic [5:0]  table_addr;
  logic [27:0] table_rdata;
  logic        weight_pending;

  // Scale stage
  logic        scaled_valid;
  logic        scaled_write;
  logic        scaled_first;
  logic        scaled_end;
  logic [1:0]  scaled_slot;
  logic [1:0]  scaled_plane;
  logic [5:0]  scaled_index;
  logic [19:0] scaled_sum;
  logic [19:0] scaled_carry;

  // Weight stage
  logic [6:0]  weight;
  logic        held_valid;
  logic        held_write;
  logic        held_first;
  logic        held_end;
  logic [1:0]  held_slot;
  logic [5:0]  held_index;
  logic [19:0] held_value;
  logic [6:0]  held_weight;

  // Product stage
  logic        weighted_valid;
  logic        weighted_write;
  logic        weighted_first;
  logic        weighted_end;
  logic [1:0]  weighted_slot;
  logic [5:0]  weighted_index;
  logic [26:0] weighted_sum;
  logic [26:0] weighted_carry;

  // Signed arithmetic
  logic signed [12:0] level_signed;
  logic signed [19:0] held_signed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [53:0]        scale_rows;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [53:0]        weight_rows;
  // Round by adding half and dropping the low byte
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] rounded;

  // Map scan position to raster index
  always_comb begin
    case (level_position)
      6'd0:    raster = 6'd0;
      6'd1:    raster = 6'd1;
      6'd2:    raster = 6'd8;
      6'd3:    raster = 6'd16;
      6'd4:    raster = 6'd9;
      6'd5:    raster = 6'd2;
      6'd6:    raster = 6'd3;
      6'd7:    raster = 6'd10;
      6'd8:    raster = 6'd17;
      6'd9:    raster = 6'd24;
      6'd10:   raster = 6'd32;
      6'd11:   raster = 6'd25;
      6'd12:   raster = 6'd18;
      6'd13:   raster = 6'd11;
      6'd14:   raster = 6'd4;
      6'd15:   raster = 6'd5;
      6'd16:   raster = 6'd12;
      6'd17:   raster = 6'd19;
      6'd18:   raster = 6'd26;
      6'd19:   raster = 6'd33;
      6'd20:   raster = 6'd40;
      6'd21:   raster = 6'd48;
      6'd22:   raster = 6'd41;
      6'd23:   raster = 6'd34;
      6'd24:   raster = 6'd27;
      6'd25:   raster = 6'd20;
      6'd26:   raster = 6'd13;
      6'd27:   raster = 6'd6;
      6'd28:   raster = 6'd7;
      6'd29:   raster = 6'd14;
      6'd30:   raster = 6'd21;
      6'd31:   raster = 6'd28;
      6'd32:   raster = 6'd35;
      6'd33:   raster = 6'd42;
      6'd34:   raster = 6'd49;
      6'd35:   raster = 6'd56;
      6'd36:   raster = 6'd57;
      6'd37:   raster = 6'd50;
      6'd38:   raster = 6'd43;
      6'd39:   raster = 6'd36;
      6'd40:   raster = 6'd29;
      6'd41:   raster = 6'd22;
      6'd42:   raster = 6'd15;
      6'd43:   raster = 6'd23;
      6'd44:   raster = 6'd30;
      6'd45:   raster = 6'd37;
      6'd46:   raster = 6'd44;
      6'd47:   raster = 6'd51;
      6'd48:   raster = 6'd58;
      6'd49:   raster = 6'd59;
      6'd50:   raster = 6'd52;
      6'd51:   raster = 6'd45;
      6'd52:   raster = 6'd38;
      6'd53:   raster = 6'd31;
      6'd54:   raster = 6'd39;
      6'd55:   raster = 6'd46;
      6'd56:   raster = 6'd53;
      6'd57:   raster = 6'd60;
      6'd58:   raster = 6'd61;
      6'd59:   raster = 6'd54;
      6'd60:   raster = 6'd47;
      6'd61:   raster = 6'd55;
      6'd62:   raster = 6'd62;
      default: raster = 6'd63;
    endcase
  end

  // Read the weight one cycle ahead
  assign table_enable = rst_n & (weight_valid | (level_valid & level_write));
  assign table_addr   = weight_valid ? weight_addr : raster;

  rvd_ram_weights u_ram (
    .clk   (clk),
    .ce    (table_enable),
    .we    (weight_valid & weight_write),
    .addr  (table_addr),
    .wdata (weight_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_pending <= 1'b0;
    end else begin
      weight_pending <= weight_valid & !weight_write;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_pending) begin
      weight_rdata <= table_rdata;
    end
  end

  // Multiply by the scale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      scaled_write <= level_write;
      scaled_first <= level_first;
      scaled_end   <= level_end;
      scaled_slot  <= level_slot;
      scaled_plane <= level_plane;
      scaled_index <= {raster[2:0], raster[5:3]};
      scaled_sum   <= scale_rows[19:0];
      scaled_carry <= scale_rows[46:27];
    end
  end

  // Keep each product as a sum and a carry row, and add the rows in the
  // next stage. Both factors are below 128 and every product fits its
  // width, so the rows wrap without error.
  function automatic logic [26:0] majority(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [53:0] carry_save_product(input logic [26:0] multiplicand, input logic [6:0] multiplier);
    logic [26:0] row [7];
    logic [26:0] sum [5];
    logic [26:0] carry [5];
    for (int i = 0; i < 7; i++) begin
      row[i] = multiplier[i] ? multiplicand << i : 27'd0;
    end
    sum[0]   = row[0] ^ row[1] ^ row[2];
    carry[0] = majority(row[0], row[1], row[2]) << 1;
    sum[1]   = row[3] ^ row[4] ^ row[5];
    carry[1] = majority(row[3], row[4], row[5]) << 1;
    sum[2]   = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = majority(sum[0], carry[0], sum[1]) << 1;
    sum[3]   = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = majority(sum[2], carry[2], carry[1]) << 1;
    sum[4]   = sum[3] ^ carry[3] ^ row[6];
    carry[4] = majority(sum[3], carry[3], row[6]) << 1;
    return {carry[4], sum[4]};
  endfunction

  // Form the rows of the scale product
  assign level_signed = level_value;
  assign scale_rows   = carry_save_product(27'(level_signed), level_factor);

  // Capture the weight of the plane
  always_comb begin
    case (scaled_plane)
      2'd0:    weight = table_rdata[6:0];
      2'd1:    weight = table_rdata[13:7];
      2'd2:    weight = table_rdata[20:14];
      default: weight = table_rdata[27:21];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      held_write  <= scaled_write;
      held_first  <= scaled_first;
      held_end    <= scaled_end;
      held_slot   <= scaled_slot;
      held_index  <= scaled_index;
      held_value  <= scaled_sum + scaled_carry;
      held_weight <= weight;
    end
  end

  // Multiply by the weight
  assign held_signed = held_value;
  assign weight_rows = carry_save_product(27'(held_signed), held_weight);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
    end else begin
      weighted_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      weighted_write <= held_write;
      weighted_first <= held_first;
      weighted_end   <= held_end;
      weighted_slot  <= held_slot;
      weighted_index <= held_index;
      weighted_sum   <= weight_rows[26:0];
      weighted_carry <= weight_rows[53:27];
    end
  end

  // Round, shift and clip
  assign product = weighted_sum + weighted_carry + 27'd128;
  assign rounded = product[26:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= weighted_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (weighted_valid) begin
      coef_write <= weighted_write;
      coef_first <= weighted_first;
      coef_end   <= weighted_end;
      coef_slot  <= weighted_slot;
      coef_index <= weighted_index;
      if (rounded > 19'sd32767) begin
        coef_value <= 16'h7FFF;
      end else if (rounded < -19'sd32768) begin
        coef_value <= 16'h8000;
      end else begin
        coef_value <= rounded[15:0];
      end
    end
  end

  assign busy = scaled_valid | held_valid | weighted_valid | coef_valid | weight_pending;

endmodule
