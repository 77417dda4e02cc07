// Every 8-bit sample pair through the sample CORDIC and unit vector, against the model's unit vector.
module sample_sweep_tb;

  import cpr_model_pkg::*;

  localparam int LATENCY = 4;

  logic              clk = 1'b0;
  logic signed [7:0] sample_i = '0;
  logic signed [7:0] sample_q = '0;
  logic        [7:0] psi;
  logic              keep;
  logic              kept = 1'b0;
  logic        [6:0] cos_value;
  logic        [6:0] sin_value;

  cpr_sample_cordic u_cordic (
    .clk      (clk),
    .scan_en  (1'b0),
    .accept_b (1'b1),
    .accept_c (1'b1),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .psi      (psi),
    .keep     (keep)
  );

  cpr_unit_vector u_vector (
    .clk       (clk),
    .scan_en   (1'b0),
    .accept    (1'b1),
    .psi       (psi),
    .keep      (keep),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // The block sum reads a vector only with its keep flag, one stage behind the angle.
  always_ff @(posedge clk) begin
    kept <= keep;
  end

  always #1 clk = ~clk;

  // GATING
  // A middle-ring sample must hold the CORDIC's registers behind steps 1 and 4, which is where the power patch saves.
  logic        [8:0] held_u2;
  logic signed [7:0] held_v2;
  logic              held_step2 = 1'b0;
  int                loads = 0;

  always @(negedge clk) begin
    if (held_step2 && (u_cordic.u2 !== held_u2 || u_cordic.v2 !== held_v2))
      loads++;
    held_step2 <= u_cordic.middle === 1'b1;
    held_u2 <= u_cordic.u2;
    held_v2 <= u_cordic.v2;
  end

  // Step 3 reloads the same value from the held step 2, so its gate is checked by its clock.
  always @(posedge u_cordic.step3_clk) begin
    if (u_cordic.middle_b === 1'b1)
      loads++;
  end

  // The middle-ring flag against its definition, so that no sample goes through the CORDIC in vain.
  int flags = 0;

  always @(posedge clk) begin
    int larger;
    int smaller;
    logic expected;

    larger = sample_i < 0 ? -int'(sample_i) : int'(sample_i);
    smaller = sample_q < 0 ? -int'(sample_q) : int'(sample_q);
    if (smaller > larger) begin
      int swapped;
      swapped = larger;
      larger = smaller;
      smaller = swapped;
    end
    expected = (larger >= 75 || larger + smaller >= 107) && 2 * larger + smaller <= 239;
    if (u_cordic.middle !== expected)
      flags++;
  end

  // RUN
  int sent_i [$];
  int sent_q [$];
  int errors = 0;
  int middle = 0;

  initial begin
    for (int n = 0; n < 65536 + LATENCY; n++) begin
      @(negedge clk);
      if (n >= LATENCY) begin
        int in_phase;
        int quadrature;
        int cosine;
        int sine;
        int seen_cosine;
        int seen_sine;

        in_phase = sent_i.pop_front();
        quadrature = sent_q.pop_front();
        sample_vector(in_phase, quadrature, cosine, sine);
        seen_cosine = kept ? int'($signed(cos_value)) : 0;
        seen_sine = kept ? int'($signed(sin_value)) : 0;
        middle += !kept;
        if (seen_cosine != cosine || seen_sine != sine) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH I %0d Q %0d: kept %0b, vector (%0d, %0d), model (%0d, %0d)", in_phase, quadrature,
                     kept, seen_cosine, seen_sine, cosine, sine);
        end
      end
      if (n < 65536) begin
        sample_i = 8'(n >> 8);
        sample_q = 8'(n);
        sent_i.push_back(int'($signed(sample_i)));
        sent_q.push_back(int'($signed(sample_q)));
      end
    end
    $display("%0d samples, %0d masked, %0d mismatches, %0d loads of a held register, %0d wrong middle-ring flags",
             65536, middle, errors, loads, flags);
    if (errors != 0 || loads != 0 || flags != 0)
      $error("SWEEP FAIL");
    else
      $display("SWEEP PASS");
    $finish;
  end

endmodule
