`timescale 1ns/1ps

package tcd_reference;

  typedef bit [1:0]  coded_t;        // {y2, y1}
  typedef bit [12:0] uncoded_t;      // {q, h[3:0], m[3:0]}, as on sb_bits
  typedef bit [15:0] levels_t;       // level index of dimension i in bits 4i+3:4i
  typedef bit [39:0] symbol_t;       // sample of dimension i in bits 10i+9:10i
  typedef bit [1:0][3:0] reliability_t;  // reliability of coded bit i in [i]

  // TRELLIS

  function automatic bit [4:0] next_state(bit [4:0] state, coded_t coded);
    bit [4:0] result;
    result = state >> 1;
    if (state[0])
      result ^= 5'b10010;
    if (coded[0])
      result ^= 5'b00111;
    if (coded[1])
      result ^= 5'b01110;
    return result;
  endfunction

  function automatic bit [4:0] predecessor(bit [4:0] state, coded_t coded);
    for (int s = 0; s < 32; s++)
      if (next_state(5'(s), coded) == state)
        return 5'(s);
    return 0;
  endfunction

  function automatic bit [2:0] subset_of(bit [4:0] state, coded_t coded);
    return {coded, state[0]};
  endfunction

  // Parity of each dimension for subset z and pairing q.
  function automatic bit [3:0] parities(bit [2:0] subset, bit pairing);
    bit y0, y1, y2;
    y0 = subset[0];
    y1 = subset[1];
    y2 = subset[2];
    return {y0 ^ y1 ^ y2, y2, y1, 1'b0} ^ {4{pairing}};
  endfunction

  // TRANSMITTER

  function automatic bit [9:0] sample_of_level(int level);
    return 10'(64 * level - 480);
  endfunction

  function automatic symbol_t symbol_of_levels(levels_t levels);
    symbol_t symbol;
    for (int i = 0; i < 4; i++)
      symbol[10*i +: 10] = sample_of_level(int'(levels[4*i +: 4]));
    return symbol;
  endfunction

  // The states array has one entry more than the symbols: states[n] is the
  // state in which symbol n is sent.
  function automatic void encode(input bit [4:0] start, input coded_t coded[],
                                 input uncoded_t uncoded[], output bit [4:0] states[],
                                 output levels_t levels[]);
    int count;
    count = coded.size();
    states = new[count + 1];
    levels = new[count];
    states[0] = start;
    for (int n = 0; n < count; n++) begin
      bit [2:0] subset;
      bit [3:0] parity;
      bit pairing;
      subset = subset_of(states[n], coded[n]);
      pairing = uncoded[n][12];
      parity = parities(subset, pairing);
      for (int i = 0; i < 4; i++) begin
        int one_d;
        int level;
        one_d = int'(parity[i]) + 2 * int'(uncoded[n][8 + i]);
        level = one_d + 4 * int'(uncoded[n][2*i +: 2]);
        levels[n][4*i +: 4] = 4'(level);
      end
      states[n + 1] = next_state(states[n], coded[n]);
    end
  endfunction

  // BRANCH METRICS

  // Distance to the nearest point of a 1D subset, taken on the 1024 LSB
  // circle of the precoder's modulo by searching the subset's four levels.
  function automatic int one_d_metric(bit [9:0] sample, int one_d);
    int x;
    int best;
    x = int'($signed(sample));
    best = 1 << 20;
    for (int m = 0; m < 4; m++) begin
      int offset;
      offset = x - (64 * (one_d + 4 * m) - 480);
      offset = ((offset % 1024) + 1024 + 512) % 1024 - 512;
      if (offset * offset < best)
        best = offset * offset;
    end
    best = best / 16;
    return best > 255 ? 255 : best;
  endfunction

  function automatic void branch_metrics(input symbol_t symbol, output int metric[8]);
    int parity_metric[4][2];
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 2; p++) begin
        int low, high;
        low = one_d_metric(symbol[10*i +: 10], p);
        high = one_d_metric(symbol[10*i +: 10], p + 2);
        parity_metric[i][p] = low < high ? low : high;
      end
    for (int z = 0; z < 8; z++) begin
      int best;
      best = 1 << 20;
      for (int q = 0; q < 2; q++) begin
        bit [3:0] parity;
        int sum;
        parity = parities(3'(z), q[0]);
        sum = 0;
        for (int i = 0; i < 4; i++)
          sum += parity_metric[i][parity[i]];
        if (sum < best)
          best = sum;
      end
      metric[z] = best > 255 ? 255 : best;
    end
  endfunction

  // FULL-LENGTH VITERBI

  // Every state starts at metric 0, the survivor is the lowest branch index
  // among equal candidates, and the traceback starts from the lowest state
  // among the best final metrics.
  function automatic void viterbi(input symbol_t received[], output coded_t decided[]);
    int count;
    int metric[32];
    bit [1:0] survivor[][32];
    bit [4:0] state;
    count = received.size();
    decided = new[count];
    survivor = new[count];
    foreach (metric[s])
      metric[s] = 0;

    for (int n = 0; n < count; n++) begin
      int branch[8];
      int updated[32];
      int lowest;
      branch_metrics(received[n], branch);
      foreach (updated[s])
        updated[s] = 1 << 30;
      for (int s = 0; s < 32; s++)
        for (int k = 0; k < 4; k++) begin
          bit [4:0] target;
          int candidate;
          target = next_state(5'(s), 2'(k));
          candidate = metric[s] + branch[subset_of(5'(s), 2'(k))];
          if (candidate < updated[target] ||
              (candidate == updated[target] && k < survivor[n][target])) begin
            updated[target] = candidate;
            survivor[n][target] = 2'(k);
          end
        end
      lowest = updated[0];
      foreach (updated[s])
        if (updated[s] < lowest)
          lowest = updated[s];
      foreach (metric[s])
        metric[s] = updated[s] - lowest;
    end

    state = 0;
    for (int s = 1; s < 32; s++)
      if (metric[s] < metric[state])
        state = 5'(s);
    for (int n = count - 1; n >= 0; n--) begin
      coded_t bits;
      bits = survivor[n][state];
      decided[n] = bits;
      state = predecessor(state, bits);
    end
  endfunction

  // EXACT MAX-LOG RELIABILITY

  // For each symbol and coded bit, the smallest metric of any path whose bit
  // differs from the decided one, less the best path metric, in the
  // quantization of the stored differences (32 per step, at most 15).
  function automatic void max_log_reliability(input symbol_t received[],
                                              input coded_t decided[],
                                              output reliability_t reliability[]);
    int count;
    int forward[][32];
    int backward[][32];
    int branch[][8];
    int best;
    count = received.size();
    reliability = new[count];
    forward = new[count + 1];
    backward = new[count + 1];
    branch = new[count];
    for (int n = 0; n < count; n++)
      branch_metrics(received[n], branch[n]);

    // Unnormalized metrics stay below 2^31 for any length under eight million symbols.
    for (int s = 0; s < 32; s++) begin
      forward[0][s] = 0;
      backward[count][s] = 0;
    end
    for (int n = 0; n < count; n++) begin
      for (int s = 0; s < 32; s++)
        forward[n + 1][s] = 1 << 30;
      for (int s = 0; s < 32; s++)
        for (int k = 0; k < 4; k++) begin
          bit [4:0] target;
          int candidate;
          target = next_state(5'(s), 2'(k));
          candidate = forward[n][s] + branch[n][subset_of(5'(s), 2'(k))];
          if (candidate < forward[n + 1][target])
            forward[n + 1][target] = candidate;
        end
    end
    for (int n = count - 1; n >= 0; n--)
      for (int s = 0; s < 32; s++) begin
        backward[n][s] = 1 << 30;
        for (int k = 0; k < 4; k++) begin
          int candidate;
          candidate = branch[n][subset_of(5'(s), 2'(k))] + backward[n + 1][next_state(5'(s), 2'(k))];
          if (candidate < backward[n][s])
            backward[n][s] = candidate;
        end
      end

    best = forward[count][0];
    for (int s = 1; s < 32; s++)
      if (forward[count][s] < best)
        best = forward[count][s];

    for (int n = 0; n < count; n++)
      for (int i = 0; i < 2; i++) begin
        int flipped;
        int delta;
        flipped = 1 << 30;
        for (int s = 0; s < 32; s++)
          for (int k = 0; k < 4; k++)
            if (k[i] != decided[n][i]) begin
              int total;
              total = forward[n][s] + branch[n][subset_of(5'(s), 2'(k))] +
                      backward[n + 1][next_state(5'(s), 2'(k))];
              if (total < flipped)
                flipped = total;
            end
        delta = (flipped - best) / 32;
        reliability[n][i] = delta > 15 ? 4'd15 : 4'(delta);
      end
  endfunction

  // LLR of one coded bit, for comparing a reliability with sb_llr.
  function automatic bit [5:0] llr_of(bit value, bit [3:0] reliability, bit [7:0] scale);
    int product;
    product = int'(reliability) * int'(scale);
    if (value)
      product = -product;
    product = product >>> 4;
    if (product > 31)
      product = 31;
    if (product < -31)
      product = -31;
    return 6'(product);
  endfunction

endpackage
