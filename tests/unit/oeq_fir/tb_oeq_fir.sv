// Unit test of oeq_fir against integer complex sums, random and extreme operands

module tb_oeq_fir;

  parameter int TAPS = 3;

  localparam int CYCLES = 20000;

  logic                clk;
  logic                rst;
  logic                enable;
  logic [119:0]        window;
  logic [TAPS*28-1:0]  coef;
  logic [127:0]        fir_out;

  oeq_fir #(.TAPS(TAPS)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .enable        (enable),
    .window        (window),
    .coef          (coef),
    .fir_out       (fir_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Operands: a quarter of them at the ends of their range
  function automatic int pick(input int bits);
    int low;
    int high;

    low = -(1 << (bits - 1));
    high = (1 << (bits - 1)) - 1;
    case ($urandom_range(7))
      0: return low;
      1: return high;
      default: return low + int'($urandom_range(high - low));
    endcase
  endfunction

  // Samples x(2a - 4) to x(2a + 1) of the current word, x(s) at index s - (2a - 4)
  logic [143:0] samples;
  logic         offset_parity;

  function automatic int sample_value(input logic [143:0] words, input int index, input int part);
    return int'(signed'(words[24*index+12*part +: 12]));
  endfunction

  function automatic int coef_value(input logic [TAPS*28-1:0] coefs, input int tap, input int part);
    return int'(signed'(coefs[28*tap+14*part +: 14]));
  endfunction

  // y(2n + h) = sum over k of w_k x(2a + h - p - k)
  function automatic logic [127:0] expected(input logic [143:0] words, input logic parity,
                                            input logic [TAPS*28-1:0] coefs);
    logic [127:0] result;

    for (int h = 0; h < 2; h++) begin
      longint sum_i;
      longint sum_q;

      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        int j;
        longint x_i;
        longint x_q;
        longint w_i;
        longint w_q;

        j = 4 + h - int'(parity) - k;
        x_i = sample_value(words, j, 0);
        x_q = sample_value(words, j, 1);
        w_i = coef_value(coefs, k, 0);
        w_q = coef_value(coefs, k, 1);
        sum_i += w_i * x_i - w_q * x_q;
        sum_q += w_i * x_q + w_q * x_i;
      end
      result[64*h +: 32] = 32'(sum_i);
      result[64*h+32 +: 32] = 32'(sum_q);
    end
    return result;
  endfunction

  task automatic randomize_inputs(input int mode);
    for (int j = 0; j < 6; j++) begin
      for (int part = 0; part < 2; part++) begin
        samples[24*j+12*part +: 12] = (mode == 1) ? 12'h800 : 12'(pick(12));
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      for (int part = 0; part < 2; part++) begin
        case (mode)
          1: coef[28*k+14*part +: 14] = 14'h2000;
          2: coef[28*k+14*part +: 14] = (part == 0) ? 14'h2000 : 14'h1fff;
          default: coef[28*k+14*part +: 14] = 14'(pick(14));
        endcase
      end
    end
    if (mode == 2) begin
      for (int j = 0; j < 6; j++) begin
        samples[24*j +: 24] = {12'h7ff, 12'h800};
      end
    end
    offset_parity = 1'($urandom_range(1));

    // Window sample m = x(2a - 3 - p + m)
    for (int m = 0; m < 5; m++) begin
      window[24*m +: 24] = samples[24*(m + 1 - int'(offset_parity)) +: 24];
    end
  endtask

  // Reference pipeline: the coefficients are registered (B) one enabled edge before the window
  // that meets them, and fir_out follows two enabled edges after the window
  logic [TAPS*28-1:0] model_coef;
  logic [127:0] model_stage1;
  logic [127:0] model_out;
  int errors;
  int checks;

  initial begin
    errors = 0;
    checks = 0;
    rst = 1'b1;
    enable = 1'b0;
    window = '0;
    samples = '0;
    offset_parity = 1'b0;
    coef = '0;
    model_coef = '0;
    model_stage1 = '0;
    model_out = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int mode;

      mode = 0;
      if (cycle % 97 == 5) begin
        mode = 1;
      end
      if (cycle % 89 == 7) begin
        mode = 2;
      end
      randomize_inputs(mode);
      enable = (cycle % 50 < 40) || (($urandom_range(3)) == 0);
      @(posedge clk);
      if (enable) begin
        model_out = model_stage1;
        model_stage1 = expected(samples, offset_parity, model_coef);
        model_coef = coef;
      end
      #1;
      if (fir_out !== model_out) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: fir_out %h expected %h", cycle, fir_out, model_out);
        end
      end
      checks++;
    end

    $display("oeq_fir TAPS=%0d: %0d checks, %0d errors", TAPS, checks, errors);
    if (errors != 0) begin
      $fatal(1, "oeq_fir unit test failed");
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

endmodule
