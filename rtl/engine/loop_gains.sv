module loop_gains (
  input  logic               clk,
  input  logic               rst_in,
  input  logic               start,
  input  logic [16:0]        kp,
  input  logic [16:0]        ki_mant,
  input  logic [3:0]         ki_exp,

  output logic               ready,
  output logic [16:0]        gain_k1,
  output logic [16:0]        gain_a,
  output logic [16:0]        gain_c,
  output logic [16:0]        gain_d
);

  logic rst;

  reset_copy unit_reset (.clk, .rst_in, .rst);

  typedef enum logic [1:0] {IDLE, FIRST, MULTIPLY, LAST} phase_t;

  // Two shift-and-add products, one bit a cycle from the low end, since the gains change only
  // at a record start. The multiplicands enter doubled, so after 18 steps the products hold
  // bits 34:17 of K1 * K1 and of D * (2^17 - K1).
  phase_t      phase;
  logic [4:0]  step;
  logic [16:0] ki17;
  logic [17:0] multiplier_square, multiplier_integral;
  logic [18:0] product_square, product_integral;
  logic [17:0] k1_sum;

  assign k1_sum = 18'(kp) + 18'(ki17);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= IDLE;
      ready <= 1'b0;
      step <= '0;
    end else if (start) begin
      phase <= FIRST;
      ready <= 1'b0;
      step <= '0;
    end else begin
      case (phase)
        FIRST: phase <= MULTIPLY;
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd17) phase <= LAST;
        end
        LAST: begin
          phase <= IDLE;
          ready <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: ki17 <= ki_mant >> ki_exp;
      FIRST: begin
        gain_k1 <= k1_sum[17] ? 17'h1FFFF : k1_sum[16:0];
        gain_d <= ki_mant;
        multiplier_square <= k1_sum[17] ? 18'h1FFFF : k1_sum;
        multiplier_integral <= k1_sum[17] ? 18'd1 : 18'h20000 - k1_sum;
        product_square <= '0;
        product_integral <= '0;
      end
      MULTIPLY: begin
        product_square <= 19'((20'(product_square) + (multiplier_square[0] ? {2'd0, gain_k1, 1'b0} : 20'd0)) >> 1);
        product_integral <= 19'((20'(product_integral) + (multiplier_integral[0] ? {2'd0, ki_mant, 1'b0} : 20'd0)) >> 1);
        multiplier_square <= multiplier_square >> 1;
        multiplier_integral <= multiplier_integral >> 1;
      end
      LAST: begin
        gain_a <= gain_k1 - product_square[16:0];
        gain_c <= product_integral[16:0];
      end
      default: ;
    endcase
  end

endmodule
