// ADC signal source
`timescale 1ns/1ps
package adc_source_pkg;

  // Rates, in nominal time of a 115.2 MHz main clock
  localparam real MAIN_NOMINAL_NS = 1000.0 / 115.2;
  localparam real SAMPLE_NS = 1000.0 / 7.68;
  localparam real SYMBOL_NS = 48000.0 / 13.0;
  localparam real CPICH_SYMBOL_NS = 256.0 * 2.0 * SAMPLE_NS;
  localparam int FRAME_CHIPS = 38400;
  localparam int SLOT_CHIPS = 2560;
  localparam int GOLD_LENGTH = 262143;
  localparam int Q_SHIFT = 131072;
  localparam int GSM_FRAME_SYMBOLS = 1250;
  localparam int GSM_HYPERFRAME = 2715648;
  localparam real PI = 3.14159265358979323846;
  localparam int MAX_CELLS = 3;

  // Settings written by the testbench
  real main_period_ns = MAIN_NOMINAL_NS;
  real noise_rms = 0.0;
  int unsigned noise_state = 32'h2545_f491;

  // Conversion status written by the ADC model
  real clock_check_from_ns = 1.0e18;
  int unsigned conversions = 0;
  bit power_down_seen = 1'b0;

  // UMTS cells
  int umts_cells = 0;
  int cell_code [MAX_CELLS] = '{default: 0};
  real cell_frame_ns [MAX_CELLS] = '{default: 0.0};
  real cell_cpich [MAX_CELLS] = '{default: 0.0};
  real cell_psch [MAX_CELLS] = '{default: 0.0};
  real cell_ssch [MAX_CELLS] = '{default: 0.0};
  real cell_frequency_hz [MAX_CELLS] = '{default: 0.0};
  real cell_phase [MAX_CELLS] = '{default: 0.0};
  bit cell_scramble_i [MAX_CELLS][FRAME_CHIPS];
  bit cell_scramble_q [MAX_CELLS][FRAME_CHIPS];

  // GSM cell
  bit gsm_on = 1'b0;
  real gsm_amplitude = 0.0;
  real gsm_frame_ns = 0.0;
  int gsm_frame_number = 0;
  int gsm_bsic = 0;
  real gsm_frequency_hz = 0.0;
  real gsm_phase = 0.0;
  real gsm_path_gain [2] = '{default: 0.0};
  real gsm_path_delay [2] = '{default: 0.0};
  real gsm_path_phase [2] = '{default: 0.0};
  bit gsm_parity_error = 1'b0;
  int unsigned gsm_data_seed = 32'h6b43_a9b5;
  int gsm_tone_lead = 0;
  int gsm_lead_flip = 8;

  // Synchronization codes of 3GPP TS 25.213, section 5.2.3.1
  localparam int PSC_A [16] = '{1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1};
  localparam int PSC_BLOCKS [16] = '{1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1};
  localparam int SSC_BLOCKS [16] = '{1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1, -1, -1, -1, -1, -1};

  // SSC allocation, 3GPP TS 25.213, section 5.2.3.2, table 4 (groups 0 to 63, slots 0 to 14)
  localparam byte SSC_TABLE [64][15] = '{
    '{1, 1, 2, 8, 9, 10, 15, 8, 10, 16, 2, 7, 15, 7, 16},
    '{1, 1, 5, 16, 7, 3, 14, 16, 3, 10, 5, 12, 14, 12, 10},
    '{1, 2, 1, 15, 5, 5, 12, 16, 6, 11, 2, 16, 11, 15, 12},
    '{1, 2, 3, 1, 8, 6, 5, 2, 5, 8, 4, 4, 6, 3, 7},
    '{1, 2, 16, 6, 6, 11, 15, 5, 12, 1, 15, 12, 16, 11, 2},
    '{1, 3, 4, 7, 4, 1, 5, 5, 3, 6, 2, 8, 7, 6, 8},
    '{1, 4, 11, 3, 4, 10, 9, 2, 11, 2, 10, 12, 12, 9, 3},
    '{1, 5, 6, 6, 14, 9, 10, 2, 13, 9, 2, 5, 14, 1, 13},
    '{1, 6, 10, 10, 4, 11, 7, 13, 16, 11, 13, 6, 4, 1, 16},
    '{1, 6, 13, 2, 14, 2, 6, 5, 5, 13, 10, 9, 1, 14, 10},
    '{1, 7, 8, 5, 7, 2, 4, 3, 8, 3, 2, 6, 6, 4, 5},
    '{1, 7, 10, 9, 16, 7, 9, 15, 1, 8, 16, 8, 15, 2, 2},
    '{1, 8, 12, 9, 9, 4, 13, 16, 5, 1, 13, 5, 12, 4, 8},
    '{1, 8, 14, 10, 14, 1, 15, 15, 8, 5, 11, 4, 10, 5, 4},
    '{1, 9, 2, 15, 15, 16, 10, 7, 8, 1, 10, 8, 2, 16, 9},
    '{1, 9, 15, 6, 16, 2, 13, 14, 10, 11, 7, 4, 5, 12, 3},
    '{1, 10, 9, 11, 15, 7, 6, 4, 16, 5, 2, 12, 13, 3, 14},
    '{1, 11, 14, 4, 13, 2, 9, 10, 12, 16, 8, 5, 3, 15, 6},
    '{1, 12, 12, 13, 14, 7, 2, 8, 14, 2, 1, 13, 11, 8, 11},
    '{1, 12, 15, 5, 4, 14, 3, 16, 7, 8, 6, 2, 10, 11, 13},
    '{1, 15, 4, 3, 7, 6, 10, 13, 12, 5, 14, 16, 8, 2, 11},
    '{1, 16, 3, 12, 11, 9, 13, 5, 8, 2, 14, 7, 4, 10, 15},
    '{2, 2, 5, 10, 16, 11, 3, 10, 11, 8, 5, 13, 3, 13, 8},
    '{2, 2, 12, 3, 15, 5, 8, 3, 5, 14, 12, 9, 8, 9, 14},
    '{2, 3, 6, 16, 12, 16, 3, 13, 13, 6, 7, 9, 2, 12, 7},
    '{2, 3, 8, 2, 9, 15, 14, 3, 14, 9, 5, 5, 15, 8, 12},
    '{2, 4, 7, 9, 5, 4, 9, 11, 2, 14, 5, 14, 11, 16, 16},
    '{2, 4, 13, 12, 12, 7, 15, 10, 5, 2, 15, 5, 13, 7, 4},
    '{2, 5, 9, 9, 3, 12, 8, 14, 15, 12, 14, 5, 3, 2, 15},
    '{2, 5, 11, 7, 2, 11, 9, 4, 16, 7, 16, 9, 14, 14, 4},
    '{2, 6, 2, 13, 3, 3, 12, 9, 7, 16, 6, 9, 16, 13, 12},
    '{2, 6, 9, 7, 7, 16, 13, 3, 12, 2, 13, 12, 9, 16, 6},
    '{2, 7, 12, 15, 2, 12, 4, 10, 13, 15, 13, 4, 5, 5, 10},
    '{2, 7, 14, 16, 5, 9, 2, 9, 16, 11, 11, 5, 7, 4, 14},
    '{2, 8, 5, 12, 5, 2, 14, 14, 8, 15, 3, 9, 12, 15, 9},
    '{2, 9, 13, 4, 2, 13, 8, 11, 6, 4, 6, 8, 15, 15, 11},
    '{2, 10, 3, 2, 13, 16, 8, 10, 8, 13, 11, 11, 16, 3, 5},
    '{2, 11, 15, 3, 11, 6, 14, 10, 15, 10, 6, 7, 7, 14, 3},
    '{2, 16, 4, 5, 16, 14, 7, 11, 4, 11, 14, 9, 9, 7, 5},
    '{3, 3, 4, 6, 11, 12, 13, 6, 12, 14, 4, 5, 13, 5, 14},
    '{3, 3, 6, 5, 16, 9, 15, 5, 9, 10, 6, 4, 15, 4, 10},
    '{3, 4, 5, 14, 4, 6, 12, 13, 5, 13, 6, 11, 11, 12, 14},
    '{3, 4, 9, 16, 10, 4, 16, 15, 3, 5, 10, 5, 15, 6, 6},
    '{3, 4, 16, 10, 5, 10, 4, 9, 9, 16, 15, 6, 3, 5, 15},
    '{3, 5, 12, 11, 14, 5, 11, 13, 3, 6, 14, 6, 13, 4, 4},
    '{3, 6, 4, 10, 6, 5, 9, 15, 4, 15, 5, 16, 16, 9, 10},
    '{3, 7, 8, 8, 16, 11, 12, 4, 15, 11, 4, 7, 16, 3, 15},
    '{3, 7, 16, 11, 4, 15, 3, 15, 11, 12, 12, 4, 7, 8, 16},
    '{3, 8, 7, 15, 4, 8, 15, 12, 3, 16, 4, 16, 12, 11, 11},
    '{3, 8, 15, 4, 16, 4, 8, 7, 7, 15, 12, 11, 3, 16, 12},
    '{3, 10, 10, 15, 16, 5, 4, 6, 16, 4, 3, 15, 9, 6, 9},
    '{3, 13, 11, 5, 4, 12, 4, 11, 6, 6, 5, 3, 14, 13, 12},
    '{3, 14, 7, 9, 14, 10, 13, 8, 7, 8, 10, 4, 4, 13, 9},
    '{5, 5, 8, 14, 16, 13, 6, 14, 13, 7, 8, 15, 6, 15, 7},
    '{5, 6, 11, 7, 10, 8, 5, 8, 7, 12, 12, 10, 6, 9, 11},
    '{5, 6, 13, 8, 13, 5, 7, 7, 6, 16, 14, 15, 8, 16, 15},
    '{5, 7, 9, 10, 7, 11, 6, 12, 9, 12, 11, 8, 8, 6, 10},
    '{5, 9, 6, 8, 10, 9, 8, 12, 5, 11, 10, 11, 12, 7, 7},
    '{5, 10, 10, 12, 8, 11, 9, 7, 8, 9, 5, 12, 6, 7, 6},
    '{5, 10, 12, 6, 5, 12, 8, 9, 7, 6, 7, 8, 11, 11, 9},
    '{5, 13, 15, 15, 14, 8, 6, 7, 16, 8, 7, 13, 14, 5, 16},
    '{9, 10, 13, 10, 11, 15, 15, 9, 16, 12, 14, 13, 16, 14, 11},
    '{9, 11, 12, 15, 12, 9, 13, 13, 11, 14, 10, 16, 15, 14, 16},
    '{9, 12, 10, 15, 13, 14, 9, 14, 15, 11, 11, 13, 12, 16, 10}
  };

  // GSM extended training sequence, 3GPP TS 45.002, section 5.2.5
  localparam logic [63:0] SCH_TRAINING = 64'hB962_040F_2D45_761B;

  // Code tables, built once
  bit gold_x [GOLD_LENGTH + 18];
  bit gold_y [GOLD_LENGTH + 18];
  int psc_chip [256];
  int ssc_chip [16][256];
  bit tables_built = 1'b0;
  bit sch_bits [148];
  int sch_cached_frame = -1;

  // Build the P-SCH, S-SCH and Gold sequences
  function automatic void build_tables();
    int z [256];
    if (tables_built) return;
    for (int k = 0; k < 256; k++) begin
      int b;
      psc_chip[k] = PSC_A[k % 16] * PSC_BLOCKS[k / 16];
      b = (k % 16 < 8) ? PSC_A[k % 16] : -PSC_A[k % 16];
      z[k] = b * SSC_BLOCKS[k / 16];
    end
    for (int code = 0; code < 16; code++) begin
      for (int k = 0; k < 256; k++) begin
        ssc_chip[code][k] = ($countones((16 * code) & k) % 2 == 0) ? z[k] : -z[k];
      end
    end
    for (int k = 0; k < 18; k++) begin
      gold_x[k] = (k == 0);
      gold_y[k] = 1'b1;
    end
    for (int k = 0; k < GOLD_LENGTH; k++) begin
      gold_x[k + 18] = gold_x[k + 7] ^ gold_x[k];
      gold_y[k + 18] = gold_y[k + 10] ^ gold_y[k + 7] ^ gold_y[k + 5] ^ gold_y[k];
    end
    tables_built = 1;
  endfunction

  // Chips of scrambling code n, 1 for a chip of -1
  function automatic bit scramble_chip(int n, int k, bit quadrature);
    int i = quadrature ? (k + Q_SHIFT) % GOLD_LENGTH : k;
    return gold_x[(i + n) % GOLD_LENGTH] ^ gold_y[i];
  endfunction

  // First 32 chips of a sequence as hex, chip 0 in the top bit
  function automatic logic [31:0] scramble_head(int primary, bit quadrature);
    logic [31:0] word;
    for (int k = 0; k < 32; k++) word[31 - k] = scramble_chip(16 * primary, k, quadrature);
    return word;
  endfunction

  function automatic logic [255:0] sync_bits(int code);
    logic [255:0] word;
    for (int k = 0; k < 256; k++) begin
      if (code < 0) word[255 - k] = (psc_chip[k] < 0);
      else word[255 - k] = (ssc_chip[code][k] < 0);
    end
    return word;
  endfunction

  // Remove every signal
  function automatic void clear_signals();
    umts_cells = 0;
    gsm_on = 0;
    gsm_tone_lead = 0;
    gsm_lead_flip = 8;
    noise_rms = 0.0;
  endfunction

  // Add a UMTS cell, levels in LSB rms per rail
  function automatic void add_umts_cell(int primary, real frame_ns, real cpich_rms, real sync_rms,
                                        real frequency_hz, real phase);
    int c = umts_cells;
    build_tables();
    cell_code[c] = primary;
    cell_frame_ns[c] = frame_ns;
    cell_cpich[c] = cpich_rms;
    cell_psch[c] = sync_rms;
    cell_ssch[c] = sync_rms;
    cell_frequency_hz[c] = frequency_hz;
    cell_phase[c] = phase;
    for (int k = 0; k < FRAME_CHIPS; k++) begin
      cell_scramble_i[c][k] = scramble_chip(16 * primary, k, 1'b0);
      cell_scramble_q[c][k] = scramble_chip(16 * primary, k, 1'b1);
    end
    umts_cells = c + 1;
  endfunction

  // Uniform and Gaussian noise
  function automatic real uniform();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return (real'(noise_state) + 0.5) / 4294967296.0;
  endfunction

  function automatic void gaussian_pair(output real a, output real b);
    real radius = $sqrt(-2.0 * $ln(uniform()));
    real angle = 2.0 * PI * uniform();
    a = radius * $cos(angle);
    b = radius * $sin(angle);
  endfunction

  function automatic int floor_div(longint a, longint b);
    longint q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return int'(q);
  endfunction

  function automatic int modulo(longint a, longint b);
    longint r = a % b;
    if (r < 0) r = r + b;
    return int'(r);
  endfunction

  // SCH information bits, parity and convolutional code, 3GPP TS 45.003, section 4.7
  function automatic void build_sch(int frame_number);
    bit u [39];
    bit coded [78];
    logic [9:0] remainder = 0;
    int t1 = frame_number / 1326;
    int t2 = frame_number % 26;
    int t3 = frame_number % 51;
    int t3p = (t3 - 1) / 10;
    logic [24:0] info = {gsm_bsic[5:0], t1[10:0], t2[4:0], t3p[2:0]};
    for (int k = 0; k < 25; k++) u[k] = info[24 - k];
    for (int k = 0; k < 25; k++) begin
      bit feedback = u[k] ^ remainder[9];
      remainder = {remainder[8:0], 1'b0};
      if (feedback) remainder ^= 10'b01_0111_0101;
    end
    for (int k = 0; k < 10; k++) u[25 + k] = ~remainder[9 - k];
    u[25] ^= gsm_parity_error;
    for (int k = 35; k < 39; k++) u[k] = 0;
    for (int k = 0; k < 39; k++) begin
      bit d1 = (k >= 1) ? u[k - 1] : 1'b0;
      bit d3 = (k >= 3) ? u[k - 3] : 1'b0;
      bit d4 = (k >= 4) ? u[k - 4] : 1'b0;
      coded[2 * k] = u[k] ^ d3 ^ d4;
      coded[2 * k + 1] = u[k] ^ d1 ^ d3 ^ d4;
    end
    for (int k = 0; k < 148; k++) sch_bits[k] = 0;
    for (int k = 0; k < 39; k++) sch_bits[3 + k] = coded[k];
    for (int k = 0; k < 64; k++) sch_bits[42 + k] = SCH_TRAINING[63 - k];
    for (int k = 0; k < 39; k++) sch_bits[106 + k] = coded[39 + k];
    sch_cached_frame = frame_number;
  endfunction

  // Reduced frame number of TDMA frame fn as reported
  function automatic int reduced_frame_number(int frame_number);
    int t3 = frame_number % 51;
    return ((frame_number / 1326) << 8) | ((frame_number % 26) << 3) | ((t3 - 1) / 10);
  endfunction

  function automatic int unsigned hash(int unsigned value);
    value ^= gsm_data_seed;
    value = (value ^ (value >> 16)) * 32'h7feb_352d;
    value = (value ^ (value >> 15)) * 32'h846c_a68b;
    return value ^ (value >> 16);
  endfunction

  // Bit d(n) of the GSM carrier, n counted from the start of frame gsm_frame_number
  function automatic bit gsm_bit(int n);
    int frame = floor_div(n, GSM_FRAME_SYMBOLS);
    int symbol = n - frame * GSM_FRAME_SYMBOLS;
    int frame_number = modulo(longint'(gsm_frame_number) + frame, GSM_HYPERFRAME);
    int t3 = frame_number % 51;
    if (symbol < 148 && t3 % 10 == 0 && t3 != 50) return 1'b0;
    if (symbol < 148 && t3 % 10 == 1) begin
      if (sch_cached_frame != frame_number) build_sch(frame_number);
      return sch_bits[symbol];
    end

    // Data of the last gsm_tone_lead symbols before an FCCH burst, changing once in 8 symbols,
    // so that 7 of 8 symbols turn the phase by +pi/2 as the tone does. The differential bit
    // d'(n) is 1 on the symbols gsm_lead_flip, gsm_lead_flip + 8, ... before the burst (1 to 8),
    // and d(n) counts those flips between symbol n and the burst.
    if (GSM_FRAME_SYMBOLS - symbol <= gsm_tone_lead && ((t3 + 1) % 51) % 10 == 0 && t3 != 49) begin
      return bit'(((GSM_FRAME_SYMBOLS - symbol + 7 - gsm_lead_flip) / 8) % 2);
    end
    return bit'(hash(n) & 1);
  endfunction

  // Linearized GMSK symbol, the Laurent pseudo-symbol j^(sum of a(k)) with a(k) = 1 - 2 d'(k)
  // and d'(k) = d(k) xor d(k-1). The phase steps undo the differential encoding, so the symbol
  // is j^n (1 - 2 d(n)) up to a constant sign, and the derotated burst carries the bits d(n).
  function automatic void gsm_symbol(int n, output real re, output real im);
    real a = gsm_bit(n) ? -1.0 : 1.0;
    case (modulo(n, 4))
      0: begin re = a; im = 0.0; end
      1: begin re = 0.0; im = a; end
      2: begin re = -a; im = 0.0; end
      default: begin re = 0.0; im = -a; end
    endcase
  endfunction

  // Main pulse of three symbols
  function automatic real gsm_pulse(real t);
    real s;
    if (t <= 0.0 || t >= 3.0) return 0.0;
    s = $sin(PI * t / 3.0);
    return s * s;
  endfunction

  function automatic void rotate(inout real re, inout real im, input real angle);
    real c = $cos(angle);
    real s = $sin(angle);
    real r = re * c - im * s;
    im = re * s + im * c;
    re = r;
  endfunction

  // Sample of every source at simulation time now_ns
  function automatic void next_sample(input real now_ns, output int sample_i, output int sample_q);
    real t = now_ns * MAIN_NOMINAL_NS / main_period_ns;
    real total_i = 0.0;
    real total_q = 0.0;
    for (int c = 0; c < umts_cells; c++) begin
      longint chip_count = longint'($floor((t - cell_frame_ns[c]) / (2.0 * SAMPLE_NS)));
      int chip = modulo(chip_count, FRAME_CHIPS);
      int slot = chip / SLOT_CHIPS;
      int slot_chip = chip % SLOT_CHIPS;
      real zi = cell_scramble_i[c][chip] ? -1.0 : 1.0;
      real zq = cell_scramble_q[c][chip] ? -1.0 : 1.0;
      real scale = cell_cpich[c] / $sqrt(2.0);
      real re = scale * (zi - zq);
      real im = scale * (zi + zq);
      if (slot_chip < 256) begin
        int group = cell_code[c] / 8;
        real sync = cell_psch[c] * real'(psc_chip[slot_chip]) + cell_ssch[c] * real'(ssc_chip[SSC_TABLE[group][slot] - 1][slot_chip]);
        re += sync;
        im += sync;
      end
      rotate(re, im, 2.0 * PI * cell_frequency_hz[c] * t * 1.0e-9 + cell_phase[c]);
      total_i += re;
      total_q += im;
    end
    if (gsm_on) begin
      real re = 0.0;
      real im = 0.0;
      for (int p = 0; p < 2; p++) begin
        real tau = (t - gsm_frame_ns) / SYMBOL_NS - gsm_path_delay[p];
        int last = int'($floor(tau));
        real path_i = 0.0;
        real path_q = 0.0;
        if (gsm_path_gain[p] == 0.0) continue;
        for (int n = last - 2; n <= last; n++) begin
          real g = gsm_pulse(tau - real'(n));
          real si;
          real sq;
          gsm_symbol(n, si, sq);
          path_i += g * si;
          path_q += g * sq;
        end
        rotate(path_i, path_q, gsm_path_phase[p]);
        re += gsm_path_gain[p] * path_i;
        im += gsm_path_gain[p] * path_q;
      end
      rotate(re, im, 2.0 * PI * gsm_frequency_hz * t * 1.0e-9 + gsm_phase);
      total_i += gsm_amplitude * re;
      total_q += gsm_amplitude * im;
    end
    if (noise_rms > 0.0) begin
      real a;
      real b;
      gaussian_pair(a, b);
      total_i += noise_rms * a;
      total_q += noise_rms * b;
    end
    sample_i = int'(total_i);
    sample_q = int'(total_q);
    if (sample_i > 511) sample_i = 511;
    if (sample_i < -512) sample_i = -512;
    if (sample_q > 511) sample_q = 511;
    if (sample_q < -512) sample_q = -512;
  endfunction

endpackage
