// Arithmetic shared by the reference models of the phase recovery array.
package cpr_model_pkg;

  localparam int SAMPLE_ATAN[7] = '{512, 302, 160, 81, 41, 20, 10};
  localparam int BLOCK_ATAN[12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  localparam int SINE[65] = '{
     0,  2,  3,  5,  6,  8,  9, 11, 12, 14, 15, 17, 18, 20, 21, 23,
    24, 26, 27, 28, 30, 31, 32, 34, 35, 36, 38, 39, 40, 41, 42, 43,
    45, 46, 47, 48, 49, 50, 51, 52, 52, 53, 54, 55, 56, 56, 57, 58,
    58, 59, 59, 60, 60, 61, 61, 61, 62, 62, 62, 63, 63, 63, 63, 63,
    63
  };

  // VECTORING CORDIC WITH OCTANT FOLD
  function automatic void octant_fold(input int x, input int y, output int u, output int v, output bit swap);
    u = x < 0 ? -x : x;
    v = y < 0 ? -y : y;
    swap = v > u;
    if (swap) begin
      u = v;
      v = x < 0 ? -x : x;
    end
  endfunction

  function automatic void cordic_step(inout int u, inout int v, inout int z, input int i, input int angle);
    int u_next;
    if (v >= 0) begin
      u_next = u + (v >>> i);
      v = v - (u >>> i);
      z = z + angle;
    end else begin
      u_next = u - (v >>> i);
      v = v + (u >>> i);
      z = z - angle;
    end
    u = u_next;
  endfunction

  // angle of the first octant moved back to the quadrant of (x, y)
  function automatic int octant_unfold(input int x, input int y, input bit swap, input int z, input int quarter);
    int folded;
    int theta;
    folded = swap ? quarter - z : z;
    if (x >= 0 && y >= 0)
      theta = folded;
    else if (x < 0 && y >= 0)
      theta = 2 * quarter - folded;
    else if (x < 0)
      theta = 2 * quarter + folded;
    else
      theta = 4 * quarter - folded;
    return theta & (4 * quarter - 1);
  endfunction

  // sample angle in 2^-12 turn and scaled magnitude, seven steps
  function automatic int sample_angle(input int x, input int y, output int magnitude);
    int u;
    int v;
    int z;
    bit swap;
    octant_fold(x, y, u, v, swap);
    z = 0;
    for (int i = 0; i < 7; i++)
      cordic_step(u, v, z, i, SAMPLE_ATAN[i]);
    magnitude = u;
    return octant_unfold(x, y, swap, z, 1024);
  endfunction

  // window angle in 2^-16 turn, twelve steps
  function automatic int block_angle(input int x, input int y);
    int u;
    int v;
    int z;
    bit swap;
    octant_fold(x, y, u, v, swap);
    z = 0;
    for (int i = 0; i < 12; i++)
      cordic_step(u, v, z, i, BLOCK_ATAN[i]);
    return octant_unfold(x, y, swap, z, 16384);
  endfunction

  // sine of psi in 2^-8 turn, scaled by 63
  function automatic int unit_sine(input int psi);
    int n;
    n = psi & 63;
    case ((psi >> 6) & 3)
      0: return SINE[n];
      1: return SINE[64 - n];
      2: return -SINE[n];
      default: return -SINE[64 - n];
    endcase
  endfunction

  function automatic int unit_cosine(input int psi);
    return unit_sine((psi + 64) & 255);
  endfunction

  // Unit vectors of all 8-bit sample pairs, filled on first use and shared by
  // every tile: bit 14 marks a filled entry, cosine and sine sit in 13:7 and 6:0.
  // The initial value keeps a random start of the bench from faking entries.
  bit [14:0] sample_memo[65536] = '{default: 15'd0};

  // Fourth-power unit vector of one sample in memo layout, zero for the middle ring.
  // The heavy functions stay out of line so the simulator compiles one copy for
  // all sixteen tiles instead of one for each.
  function automatic bit [14:0] sample_entry(input int in_phase, input int quadrature);
    /* verilator no_inline_task */
    int magnitude;
    int theta;
    int psi;
    theta = sample_angle(in_phase, quadrature, magnitude);
    if (magnitude >= 123 && magnitude < 198)
      return {1'b1, 14'd0};
    psi = ((theta + 2) >> 2) & 255;
    return {1'b1, 7'(unit_cosine(psi)), 7'(unit_sine(psi))};
  endfunction

  function automatic void sample_vector(input int in_phase, input int quadrature, output int cosine, output int sine);
    int index;
    index = ((in_phase & 255) << 8) | (quadrature & 255);
    if (!sample_memo[index][14])
      sample_memo[index] = sample_entry(in_phase, quadrature);
    cosine = int'($signed(sample_memo[index][13:7]));
    sine = int'($signed(sample_memo[index][6:0]));
  endfunction

  // raw block estimate in 2^-14 turn from the filtered sums
  function automatic int raw_estimate(input int filtered_i, input int filtered_q);
    return (((block_angle(filtered_i, filtered_q) + 8) >> 4) & 4095) - 2048;
  endfunction

  // quarter-turn increment between consecutive raw estimates
  function automatic int quarter_step(input int previous, input int current);
    int difference;
    difference = previous - current;
    if (difference >= 2048)
      return 1;
    if (difference < -2048)
      return -1;
    return 0;
  endfunction

  localparam int LOGICAL[16] = '{0, 15, 1, 14, 2, 13, 3, 12, 4, 11, 5, 10, 6, 9, 7, 8};

  function automatic int logical_tile(input int slot);
    return LOGICAL[slot & 15];
  endfunction

  // Weight of block distance j. At eight symbols a block the taps take every
  // second weight, so a weight stays with the same distance in symbols.
  function automatic int tap_weight(input bit [32:0] row, input int j, input int block_symbols);
    int distance;
    distance = block_symbols == 4 ? j : 2 * j;
    if (distance > int'(row[2:0]))
      return 0;
    return int'(row[3 + 6 * distance +: 6]);
  endfunction

  // Raw estimates of a tile's blocks, packed 12 bits each. The block sums run
  // over five tiles, oldest first: pre-predecessor, predecessor, own,
  // successor and second successor.
  function automatic bit [23:0] block_estimates(input int sum_i[10], input int sum_q[10], input bit [32:0] row,
                                                input int block_symbols);
    /* verilator no_inline_task */
    int blocks;
    int reach;
    int weight[5];
    int centre;
    int filtered_i;
    int filtered_q;
    bit [23:0] estimates;

    blocks = 8 / block_symbols;
    reach = 16 / block_symbols;
    for (int j = 0; j <= reach; j++)
      weight[j] = tap_weight(row, j, block_symbols);

    estimates = 0;
    for (int b = 0; b < blocks; b++) begin
      centre = 2 * blocks + b;
      filtered_i = weight[0] * sum_i[centre];
      filtered_q = weight[0] * sum_q[centre];
      for (int j = 1; j <= reach; j++) begin
        filtered_i += weight[j] * (sum_i[centre - j] + sum_i[centre + j]);
        filtered_q += weight[j] * (sum_q[centre - j] + sum_q[centre + j]);
      end
      estimates[12 * b +: 12] = 12'(raw_estimate(filtered_i >>> 5, filtered_q >>> 5));
    end
    return estimates;
  endfunction

  // Sum of the increments heard on both buses (low byte) and of those from
  // logical tiles before this one (high byte). Input slots 0 to 7 are taken
  // from the cycle before.
  function automatic bit [15:0] ring_increments(input int slot, input int tile,
                                                input bit [29:0] east_early, input bit [29:0] east_late,
                                                input bit [29:0] west_early, input bit [29:0] west_late);
    /* verilator no_inline_task */
    bit [29:0] east;
    bit [29:0] west;
    int step;
    int all;
    int earlier;

    east = {east_late[29:16], east_early[15:0]};
    west = {west_late[29:16], west_early[15:0]};
    all = 0;
    earlier = 0;
    for (int j = 0; j < 15; j++) begin
      if (j < slot) begin
        step = int'(east[2 * j +: 2]);
        all += step;
        if (logical_tile(slot - 1 - j) < tile)
          earlier += step;
      end
      if (j < 15 - slot) begin
        step = int'(west[2 * j +: 2]);
        all += step;
        if (logical_tile(slot + 1 + j) < tile)
          earlier += step;
      end
    end
    return {8'(earlier), 8'(all)};
  endfunction

endpackage
