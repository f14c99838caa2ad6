localparam real TWO_PI = 6.283185307179586;
localparam longint DATA_BIT_SAMPLES = 327360;

function automatic logic [63:0] mix_bits(logic [63:0] seed, logic [63:0] index);
  logic [63:0] z;
  z = seed + index * 64'h9e3779b97f4a7c15;
  z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
  z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
  return z ^ (z >> 31);
endfunction

// uniform in (0, 1]
function automatic real uniform(logic [63:0] seed, logic [63:0] index);
  logic [63:0] z;
  z = mix_bits(seed, index);
  return (real'(z[63:11]) + 1.0) / 9007199254740992.0;
endfunction

function automatic real gaussian(logic [63:0] seed, logic [63:0] index, bit second);
  real radius;
  real angle;
  radius = $sqrt(-2.0 * $ln(uniform(seed, 2 * index)));
  angle = TWO_PI * uniform(seed, 2 * index + 1);
  return second ? radius * $sin(angle) : radius * $cos(angle);
endfunction

function automatic logic [3:0] quantize_sample(real value);
  return 4'(quantize(value, 1.0, -8, 7));
endfunction

// CODE_PHASE fields that put the prompt tap at a code position (in chips or
// L2 slots) at the first sample of the channel's next block, taking the
// TAPS + 1 samples between the generator and the prompt stage into account
function automatic void code_phase_for(bit band, logic [31:0] code_select, real prompt_position,
                                       logic [31:0] code_rate, output logic [31:0] phase,
                                       output logic [47:0] state);
  real position;
  real whole;
  position = prompt_position + real'(TAPS + 1) * real'(code_rate) / 4294967296.0;
  whole = $floor(position);
  phase = 32'(longint'($floor((position - whole) * 4294967296.0)));
  state = generator_state_at(band, code_select, longint'(whole));
endfunction

class satellite_signal;

  bit band;
  logic [31:0] code_select;
  real code_phase;
  real code_rate;
  real carrier_frequency;
  real carrier_phase;
  real amplitude;
  real reflection_delay;
  real reflection_amplitude;
  real reflection_phase;
  bit data_bits[$];
  longint data_offset;
  logic [63:0] cl_seed;
  bit chips[$];

  // code_phase in chips (L2 slots) and code_rate in chips per sample, carrier
  // in cycles and cycles per sample, all at sample 0. Verilator 5.046 passes 0
  // for a function call given as a constructor argument, so put such a value
  // in a variable first.
  function new(bit band, logic [31:0] code_select, real code_phase, real code_rate,
               real carrier_frequency, real carrier_phase, real amplitude);
    this.band = band;
    this.code_select = code_select;
    this.code_phase = code_phase;
    this.code_rate = code_rate;
    this.carrier_frequency = carrier_frequency;
    this.carrier_phase = carrier_phase;
    this.amplitude = amplitude;
    reflection_delay = 0.0;
    reflection_amplitude = 0.0;
    reflection_phase = 0.0;
    data_offset = 0;
    cl_seed = 64'(code_select) ^ 64'h5eed_0000_c1c1_0000;
    code_sequence(band, code_select, chips);
  endfunction

  function void set_reflection(real delay, real relative_amplitude, real relative_phase);
    reflection_delay = delay;
    reflection_amplitude = relative_amplitude;
    reflection_phase = relative_phase;
  endfunction

  // CL slots carry a pseudo-random stand-in for the CL code
  function real level(real position);
    longint slot;
    bit chip;
    slot = longint'($floor(position)) % longint'(code_slots(band));
    if (slot < 0) slot += longint'(code_slots(band));
    if (band == BAND_L1) chip = chips[slot];
    else if (slot % 2 == 0) chip = chips[slot / 2];
    else chip = mix_bits(cl_seed, 64'(slot))[0];
    return chip ? -1.0 : 1.0;
  endfunction

  function real data_sign(longint index);
    longint bit_index;
    if (data_bits.size() == 0) return 1.0;
    bit_index = (index + data_offset) / DATA_BIT_SAMPLES;
    return data_bits[bit_index % data_bits.size()] ? -1.0 : 1.0;
  endfunction

  function void value(longint index, output real i, output real q);
    real position;
    real phase;
    real direct;
    real reflected;

    position = code_phase + code_rate * real'(index);
    phase = TWO_PI * (carrier_phase + carrier_frequency * real'(index));
    direct = amplitude * data_sign(index) * level(position);
    i = direct * $cos(phase);
    q = direct * $sin(phase);
    if (reflection_amplitude != 0.0) begin
      reflected = amplitude * reflection_amplitude * data_sign(index) * level(position - reflection_delay);
      phase = phase + TWO_PI * reflection_phase;
      i += reflected * $cos(phase);
      q += reflected * $sin(phase);
    end
  endfunction

endclass

class band_signal;

  satellite_signal satellites[$];
  real noise_sigma;
  logic [63:0] seed;

  function new(logic [63:0] seed, real noise_sigma);
    this.seed = seed;
    this.noise_sigma = noise_sigma;
  endfunction

  function void add(satellite_signal satellite);
    satellites.push_back(satellite);
  endfunction

  // sample byte {I, Q} of sample index S
  function logic [7:0] sample(longint index);
    real i;
    real q;
    real path_i;
    real path_q;
    i = 0.0;
    q = 0.0;
    foreach (satellites[n]) begin
      satellites[n].value(index, path_i, path_q);
      i += path_i;
      q += path_q;
    end
    if (noise_sigma > 0.0) begin
      i += noise_sigma * gaussian(seed, 64'(index), 1'b0);
      q += noise_sigma * gaussian(seed, 64'(index), 1'b1);
    end
    return {quantize_sample(i), quantize_sample(q)};
  endfunction

  function void block(longint block_index, output block_samples_t samples);
    for (int t = 0; t < SAMPLES_PER_BLOCK; t++) samples[t] = sample(block_index * SAMPLES_PER_BLOCK + longint'(t));
  endfunction

endclass
