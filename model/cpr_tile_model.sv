// Cycle-exact behavioural model of one phase recovery tile.
module cpr_tile_model
  import cpr_model_pkg::*;
#(
  parameter int BLOCK_SYMBOLS = 4
) (
  input  logic         clk_dsp,
  input  logic [255:0] sym_data,
  output logic [23:0]  phase_data,
  input  logic [91:0]  eb_t0_in,
  input  logic [91:0]  eb_t1_in,
  output logic [91:0]  eb_t0_out,
  output logic [91:0]  eb_t1_out,
  input  logic [91:0]  wb_t0_in,
  input  logic [91:0]  wb_t1_in,
  output logic [91:0]  wb_t0_out,
  output logic [91:0]  wb_t1_out,
  input  logic [29:0]  dq_eb_in,
  output logic [29:0]  dq_eb_out,
  input  logic [29:0]  dq_wb_in,
  output logic [29:0]  dq_wb_out,
  input  logic [15:0]  vb_in,
  output logic [15:0]  vb_out,
  input  logic [50:0]  bc_in,
  output logic [50:0]  bc_out,
  input  logic [31:0]  st_in,
  output logic [31:0]  st_out,
  input  logic [3:0]   pos_in,
  output logic [3:0]   pos_out,
  input  logic         rst_in_n,
  output logic         rst_out_n,
  input  logic         scan_en_in,
  output logic         scan_en_out,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic [15:0]  model_frame_count,
  output logic         model_defined
);

  localparam int BLOCKS = 8 / BLOCK_SYMBOLS;
  localparam int SUM_WIDTH = BLOCK_SYMBOLS == 4 ? 10 : 11;
  localparam int OWN_WIDTH = 2 * SUM_WIDTH * BLOCKS;
  localparam int LAST_LOW = 2 * OWN_WIDTH;         // r_last in the payload
  localparam int DEPTH = 32;                       // history, a power of two above 20

  // Frame results are kept by the cycle in which the frame entered, so a frame
  // that entered k cycles ago sits at entry(k).
  int unsigned cycle;

  // HISTORY BY FRAME
  int        sum_i[DEPTH][BLOCKS];
  int        sum_q[DEPTH][BLOCKS];
  int        power[DEPTH];
  bit [32:0] row_of[DEPTH];
  bit        accepted[DEPTH];
  bit        closes[DEPTH];
  bit [91:0] tap_pred[DEPTH];
  bit [91:0] tap_succ[DEPTH];
  int        raw[DEPTH][BLOCKS];
  int        rise[DEPTH][BLOCKS];                  // own increments up to each block
  bit [1:0]  increment[DEPTH];
  bit [31:0] add2[DEPTH];
  bit [39:0] add4[DEPTH];
  bit [39:0] add_inc[DEPTH];
  bit [23:0] phase_of[DEPTH];

  // CONTROL STATE
  bit [4:0]  hold;
  bit        running;
  bit [15:0] frame;
  bit        defined;
  bit        valid_late;
  bit [1:0]  carry;
  int        last_raw;
  bit [31:0] total2;
  bit [39:0] total4;
  bit [39:0] total_inc;
  bit [31:0] chain[5];
  bit        row_waiting;
  bit [15:0] row_frame;
  bit [32:0] row_next;
  bit [32:0] row_active;
  bit        latch_waiting;
  bit [15:0] latch_frame;
  bit [29:0] dq_eb_last;
  bit [29:0] dq_wb_last;

  // OUTPUT REGISTERS
  bit [91:0] east_payload;
  bit [91:0] west_payload;
  bit [23:0] phase_word;
  bit [1:0]  own_step;
  bit [1:0]  dq_eb_mid;
  bit [1:0]  dq_wb_mid;
  bit        vb_mid;
  bit [50:0] announce;
  bit [3:0]  next_slot;
  bit        reset_chain;
  bit [31:0] st_word;
  bit [15:0] frame_word;
  bit        defined_word;

  function automatic int entry(input int age);
    return int'((cycle - age) & (DEPTH - 1));
  endfunction

  // INPUT STAGE
  function automatic void take_frame(input bit polarization);
    int e;
    int in_phase;
    int quadrature;
    int cosine;
    int sine;
    int low;
    e = entry(0);
    for (int b = 0; b < BLOCKS; b++) begin
      sum_i[e][b] = 0;
      sum_q[e][b] = 0;
      for (int s = b * BLOCK_SYMBOLS; s < (b + 1) * BLOCK_SYMBOLS; s++)
        for (int pol = 0; pol < 2; pol++) begin
          low = 32 * s + 16 * pol;
          in_phase = int'($signed(sym_data[low +: 8]));
          quadrature = int'($signed(sym_data[low + 8 +: 8]));
          sample_vector(in_phase, quadrature, cosine, sine);
          sum_i[e][b] += cosine;
          sum_q[e][b] += sine;
        end
    end
    low = 16 * int'(polarization);
    in_phase = int'($signed(sym_data[low +: 8]));
    quadrature = int'($signed(sym_data[low + 8 +: 8]));
    power[e] = in_phase * in_phase + quadrature * quadrature;
  endfunction

  // OWN BLOCK SUMS IN PAYLOAD LAYOUT
  function automatic bit [91:0] own_sums(input int f);
    bit [91:0] word;
    word = 0;
    if (accepted[f])
      for (int b = 0; b < BLOCKS; b++) begin
        word[2 * SUM_WIDTH * b +: SUM_WIDTH] = SUM_WIDTH'(sum_i[f][b]);
        word[2 * SUM_WIDTH * b + SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(sum_q[f][b]);
      end
    return word;
  endfunction

  // WINDOW AND BLOCK ESTIMATE
  // Tiles at the ends of the frame take their outer neighbours from the taps
  // one cycle earlier or later.
  function automatic void filter_frame(input int tile);
    int f;
    bit [91:0] word[5];
    int window_i[10];
    int window_q[10];
    bit [23:0] estimates;

    f = entry(8);
    word[0] = tap_pred[entry(tile <= 1 ? 2 : 1)] >> OWN_WIDTH;
    word[1] = tap_pred[entry(tile == 0 ? 3 : 2)];
    word[2] = own_sums(f);
    word[3] = tap_succ[entry(tile == 15 ? 1 : 2)];
    word[4] = tap_succ[entry(tile >= 14 ? 0 : 1)] >> OWN_WIDTH;
    window_i = '{default: 0};
    window_q = '{default: 0};
    for (int t = 0; t < 5; t++)
      for (int b = 0; b < BLOCKS; b++) begin
        window_i[BLOCKS * t + b] = int'($signed(word[t][2 * SUM_WIDTH * b +: SUM_WIDTH]));
        window_q[BLOCKS * t + b] = int'($signed(word[t][2 * SUM_WIDTH * b + SUM_WIDTH +: SUM_WIDTH]));
      end

    estimates = block_estimates(window_i, window_q, row_of[f], BLOCK_SYMBOLS);
    for (int b = 0; b < BLOCKS; b++)
      raw[f][b] = int'($signed(estimates[12 * b +: 12]));
  endfunction

  // LOCAL UNWRAP, D AND STATISTICS OF ONE FRAME
  function automatic void unwrap_frame(input int tile);
    int f;
    int heard;
    int previous;
    int step;
    int total;
    int delta;
    bit [39:0] spread;

    f = entry(14);
    heard = int'($signed(tap_pred[entry(0)][LAST_LOW +: 12]));
    previous = tile == 0 ? last_raw : heard;
    total = 0;
    spread = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      step = quarter_step(previous, raw[f][b]);
      total += step;
      rise[f][b] = total;
      delta = raw[f][b] - previous + 4096 * step;
      spread += 40'(delta * delta);
      previous = raw[f][b];
    end

    increment[f] = accepted[f] ? 2'(total) : 2'd0;
    add2[f] = accepted[f] ? 32'(power[f]) : 32'd0;
    add4[f] = accepted[f] ? 40'((longint'(power[f]) * power[f]) >> 7) : 40'd0;
    add_inc[f] = accepted[f] ? spread : 40'd0;

    // Only logical tile 0 reads it: the estimate heard here then belongs to tile 15.
    if (accepted[f])
      last_raw = heard;
  endfunction

  // RING UNWRAP AND PHASES
  function automatic void join_frame(input int slot, input int tile);
    int f;
    bit [15:0] heard;
    int earlier;
    int all;
    int quarter;

    f = entry(17);
    heard = ring_increments(slot, tile, dq_eb_last, dq_eb_in, dq_wb_last, dq_wb_in);
    earlier = int'(heard[15:8]);
    all = int'(increment[f]) + int'(heard[7:0]);

    phase_of[f] = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      quarter = (int'(carry) + earlier + rise[f][b]) & 3;
      phase_of[f][12 * b +: 12] = 12'(((raw[f][b] + 2) >>> 2) + 1024 * quarter);
    end

    if (accepted[f])
      carry = carry + 2'(all);
  endfunction

  // STATISTICS INTERVAL AND CHAIN
  function automatic void count_frame();
    int f;
    f = entry(19);
    if (closes[f]) begin
      chain[0] = total2;
      chain[1] = total4[31:0];
      chain[2] = {24'd0, total4[39:32]};
      chain[3] = total_inc[31:0];
      chain[4] = {24'd0, total_inc[39:32]};
      total2 = 0;
      total4 = 0;
      total_inc = 0;
    end else begin
      for (int w = 0; w < 4; w++)
        chain[w] = chain[w + 1];
      chain[4] = st_in;
    end
    if (accepted[f]) begin
      total2 += add2[f];
      total4 += add4[f];
      total_inc += add_inc[f];
    end
  endfunction

  // PAYLOAD OF THE NEXT CYCLE
  function automatic bit [91:0] payload(input bit [91:0] tap);
    bit [91:0] word;
    word = own_sums(entry(5));
    word[OWN_WIDTH +: OWN_WIDTH] = tap[OWN_WIDTH - 1:0];
    word[LAST_LOW +: 12] = 12'(raw[entry(13)][BLOCKS - 1]);
    return word;
  endfunction

  always @(posedge clk_dsp) begin
    int slot;
    int tile;
    bit next_running;

    slot = int'(pos_in);
    tile = logical_tile(slot);

    // ACCEPTANCE
    // Slots 0 to 7 see the valid bit one cycle early and hold it a cycle.
    accepted[entry(2)] = running && (slot <= 7 ? valid_late : vb_in[15] === 1'b1);
    valid_late = running && vb_in[15] === 1'b1;

    // FRAME ENTRY
    // A pending row or latch is tied to its frame as the frame enters, and a new
    // announcement only becomes pending for later frames.
    if (running && row_waiting && row_frame == frame) begin
      row_active = row_next;
      row_waiting = 0;
    end
    row_of[entry(0)] = row_active;
    closes[entry(0)] = running && latch_waiting && latch_frame == frame;
    if (closes[entry(0)])
      latch_waiting = 0;
    if (running && announce[0]) begin
      if (announce[1]) begin
        latch_waiting = 1;
        latch_frame = announce[17:2];
      end else begin
        row_waiting = 1;
        row_frame = announce[17:2];
        row_next = announce[50:18];
      end
    end

    take_frame(frame[0]);
    tap_pred[entry(0)] = slot % 2 == 0 ? eb_t0_in : wb_t0_in;
    tap_succ[entry(0)] = slot % 2 == 0 ? wb_t0_in : eb_t0_in;

    // STAGES
    filter_frame(tile);
    unwrap_frame(tile);
    join_frame(slot, tile);
    count_frame();

    // RESET OF THE CONTROL STATE
    // Cleared after the stages have run, so the first cycle out of reset starts from zero.
    if (!running) begin
      valid_late = 0;
      carry = 0;
      last_raw = 0;
      total2 = 0;
      total4 = 0;
      total_inc = 0;
      chain = '{default: '0};
      row_waiting = 0;
      row_active = 0;
      latch_waiting = 0;
      accepted = '{default: 1'b0};
      closes = '{default: 1'b0};
    end

    // OUTPUTS
    east_payload <= payload(eb_t0_in);
    west_payload <= payload(wb_t0_in);
    phase_word <= phase_of[entry(19)];
    own_step <= increment[entry(15)];
    dq_eb_mid <= dq_eb_in[15:14];
    dq_wb_mid <= dq_wb_in[15:14];
    vb_mid <= vb_in[7];
    announce <= bc_in;
    next_slot <= pos_in + 4'd1;
    reset_chain <= rst_in_n;
    st_word <= chain[0];
    dq_eb_last = dq_eb_in;
    dq_wb_last = dq_wb_in;

    // HOLD COUNTER AND FRAME COUNTER
    // The hold counter counts cycles since rst_in_n rose and is outside the reset.
    next_running = rst_in_n === 1'b1 && int'(hold) + 1 >= 16 - slot;
    if (rst_in_n !== 1'b1)
      hold = 0;
    else if (hold < 16)
      hold = hold + 1;
    defined = running && next_running && (defined || frame == 23);
    frame = running && next_running ? frame + 16'd1 : 16'd0;
    running = next_running;
    frame_word <= frame;
    defined_word <= defined;
    cycle = cycle + 1;
  end

  assign eb_t0_out = eb_t1_in;
  assign wb_t0_out = wb_t1_in;
  assign eb_t1_out = east_payload;
  assign wb_t1_out = west_payload;
  assign phase_data = phase_word;
  assign dq_eb_out = {dq_eb_in[27:16], dq_eb_mid, dq_eb_in[13:0], own_step};
  assign dq_wb_out = {dq_wb_in[27:16], dq_wb_mid, dq_wb_in[13:0], own_step};
  assign vb_out = {vb_in[14:8], vb_mid, vb_in[6:0], 1'b0};
  assign bc_out = announce;
  assign st_out = st_word;
  assign pos_out = next_slot;
  assign rst_out_n = reset_chain;
  assign scan_en_out = scan_en_in;
  assign scan_out = '0;
  assign model_frame_count = frame_word;
  assign model_defined = defined_word;

endmodule
