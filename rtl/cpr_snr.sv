// Sequential SNR class decision from the interval totals, one multiplier bit per cycle.
module cpr_snr (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [35:0] total_s2,
  input  logic [43:0] total_s4,
  input  logic [16:0] valid_frames,
  input  logic [4:0]  exponent,
  input  logic [83:0] thresholds,     // t0 in the low bits
  output logic [2:0]  snr_class,
  output logic        busy
);

  // With X = 32 G and D = X - 174 A^2 the test of a threshold t becomes the sign of
  // t (D t + 32 X) + 256 X, which needs two multiplications by t and no wide operands.
  typedef enum logic [3:0] {
    IDLE,
    SQUARE,           // A * A
    SQUARE_DONE,
    PRODUCT,          // C * F
    PRODUCT_DONE,
    SIGNAL,           // 174 * A^2
    SIGNAL_DONE,
    LINEAR,           // D * t
    LINEAR_ADD,       // + 32 X
    QUADRATIC,        // W * t
    QUADRATIC_ADD,    // + 256 X
    QUADRATIC_DONE
  } state_t;

  state_t state;

  assign busy = (state != IDLE);

  // OPERANDS
  logic [15:0]        a_value;      // TS2 >> (e + 4)
  logic [23:0]        c_value;      // TS4 >> (e + 4)
  logic [10:0]        f_value;      // NV >> (e - 10)
  logic [83:0]        thr_queue;    // current threshold in the low bits
  logic [2:0]         thr_left;
  logic [2:0]         count;
  logic [30:0]        square;       // A^2
  logic [39:0]        x_value;      // X = 32 G, never negative once stored
  logic signed [41:0] d_value;      // D = X - 174 A^2, negative once stored

  // MULTIPLY AND ADD
  // The two additions of X reuse the multiply step: the multiplicand is loaded with the shifted X and
  // adding turns off the doubling. This keeps the select of the adder inputs on registers.
  logic signed [63:0] acc;
  logic signed [51:0] multiplicand;
  logic [15:0]        multiplier;   // most significant bit first
  logic [4:0]         steps;
  logic               adding;
  logic signed [63:0] acc_next;

  assign acc_next = (adding ? acc : (acc <<< 1)) + ((multiplier[15] || adding) ? 64'(multiplicand) : 64'sd0);

  // DIFFERENCES
  logic signed [63:0] g_value;      // 16 A^2 - C F
  logic signed [63:0] margin;       // X - 174 A^2

  assign g_value = 64'({square, 4'd0}) - acc;
  assign margin  = 64'(x_value) - acc;

  // STATE MACHINE
  logic last_step;

  assign last_step = (steps == 5'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      snr_class <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SQUARE;
          end
        end
        SQUARE: begin
          if (last_step) begin
            state <= SQUARE_DONE;
          end
        end
        SQUARE_DONE: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          if (last_step) begin
            state <= PRODUCT_DONE;
          end
        end
        PRODUCT_DONE: begin
          if ((a_value == 16'd0) || g_value[63]) begin
            snr_class <= 3'd0;
            state     <= IDLE;
          end else begin
            state <= SIGNAL;
          end
        end
        SIGNAL: begin
          if (last_step) begin
            state <= SIGNAL_DONE;
          end
        end
        SIGNAL_DONE: begin
          if (!margin[63]) begin
            snr_class <= 3'd7;
            state     <= IDLE;
          end else begin
            state <= LINEAR;
          end
        end
        LINEAR: begin
          if (last_step) begin
            state <= LINEAR_ADD;
          end
        end
        LINEAR_ADD: begin
          state <= QUADRATIC;
        end
        QUADRATIC: begin
          if (last_step) begin
            state <= QUADRATIC_ADD;
          end
        end
        QUADRATIC_ADD: begin
          state <= QUADRATIC_DONE;
        end
        QUADRATIC_DONE: begin
          if (thr_left == 3'd1) begin
            snr_class <= count + 3'(!acc[63]);
            state     <= IDLE;
          end else begin
            state <= LINEAR;
          end
        end
      endcase
    end
  end

  // DATAPATH
  logic engine_clk;

  cpr_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    adding <= 1'b0;
    case (state)
      IDLE: begin
        a_value      <= 16'(total_s2 >> (exponent + 5'd4));
        c_value      <= 24'(total_s4 >> (exponent + 5'd4));
        f_value      <= 11'(valid_frames >> (exponent - 5'd10));
        thr_queue    <= thresholds;
        acc          <= '0;
        multiplicand <= 52'(16'(total_s2 >> (exponent + 5'd4)));
        multiplier   <= 16'(total_s2 >> (exponent + 5'd4));
        steps        <= 5'd16;
      end
      SQUARE_DONE: begin
        square       <= acc[30:0];
        acc          <= '0;
        multiplicand <= 52'(c_value);
        multiplier   <= {f_value, 5'd0};
        steps        <= 5'd11;
      end
      PRODUCT_DONE: begin
        x_value      <= {g_value[34:0], 5'd0};
        acc          <= '0;
        multiplicand <= 52'(square);
        multiplier   <= {8'd174, 8'd0};
        steps        <= 5'd8;
      end
      SIGNAL_DONE: begin
        d_value      <= margin[41:0];
        acc          <= '0;
        multiplicand <= 52'(signed'(margin[41:0]));
        multiplier   <= {thr_queue[11:0], 4'd0};
        steps        <= 5'd12;
        thr_left     <= 3'd7;
        count        <= '0;
      end
      LINEAR_ADD: begin
        acc          <= '0;
        multiplicand <= acc_next[51:0];
        multiplier   <= {thr_queue[11:0], 4'd0};
        steps        <= 5'd12;
      end
      QUADRATIC_ADD: begin
        acc <= acc_next;
      end
      QUADRATIC_DONE: begin
        count        <= count + 3'(!acc[63]);
        thr_left     <= thr_left - 3'd1;
        thr_queue    <= thr_queue >> 12;
        acc          <= '0;
        multiplicand <= 52'(d_value);
        multiplier   <= {thr_queue[23:12], 4'd0};
        steps        <= 5'd12;
      end
      default: begin
        acc        <= acc_next;
        multiplier <= multiplier << 1;
        steps      <= steps - 5'd1;
        if (last_step && (state == LINEAR)) begin
          multiplicand <= 52'({x_value, 5'd0});
          adding       <= 1'b1;
        end
        if (last_step && (state == QUADRATIC)) begin
          multiplicand <= 52'({x_value, 8'd0});
          adding       <= 1'b1;
        end
      end
    endcase
  end

endmodule
