// R(t) = 1 - |t| within one chip, entry i at (i - 128) / 64 chip
function automatic reference_table_t triangle_reference();
  reference_table_t reference;
  int offset;
  for (int i = 0; i < 256; i++) begin
    offset = i < 128 ? 128 - i : i - 128;
    reference[i] = offset >= 64 ? 16'sd0 : 16'(256 * (64 - offset));
  end
  return reference;
endfunction

function automatic int table_entry(reference_table_t reference, int index);
  if (index < 0 || index > 255) return 0;
  return int'(reference[index]);
endfunction

function automatic longint saturate_bits(longint value, int bits);
  longint high;
  high = (longint'(1) <<< (bits - 1)) - 1;
  if (value > high) return high;
  if (value < -high - 1) return -high - 1;
  return value;
endfunction

function automatic int quantize(real value, real scale, int low, int high);
  real scaled;
  scaled = value * scale;
  if (scaled >= real'(high)) return high;
  if (scaled <= real'(low)) return low;
  return int'(scaled >= 0.0 ? $floor(scaled + 0.5) : -$floor(0.5 - scaled));
endfunction

// exact-arithmetic fit

// value and slope per chip between the entries either side of t, in units of 1.0
function automatic void reference_lookup(reference_table_t reference, real t, output real value, output real slope);
  real position;
  int index;
  real lower;
  real upper;
  position = t * 64.0 + 128.0;
  if (position < -2.0 || position > 258.0) begin
    value = 0.0;
    slope = 0.0;
    return;
  end
  index = int'($floor(position));
  lower = real'(table_entry(reference, index)) / real'(SHAPE_ONE);
  upper = real'(table_entry(reference, index + 1)) / real'(SHAPE_ONE);
  value = lower + (position - real'(index)) * (upper - lower);
  slope = (upper - lower) * 64.0;
endfunction

// elimination in parameter order without row exchange, failing on a pivot
// below 2^-10 of the largest diagonal entry or below 2^-14
function automatic bit solve_normal(int size, real matrix[4][4], real vector[4], output real solution[4]);
  real largest;
  real factor;
  real limit;

  largest = 0.0;
  for (int i = 0; i < size; i++) if (matrix[i][i] > largest) largest = matrix[i][i];
  limit = largest / 1024.0;
  foreach (solution[i]) solution[i] = 0.0;

  for (int k = 0; k < size; k++) begin
    if (!(matrix[k][k] >= limit) || matrix[k][k] < 1.0 / 16384.0) return 1'b0;
    for (int i = k + 1; i < size; i++) begin
      factor = matrix[i][k] / matrix[k][k];
      for (int j = k; j < size; j++) matrix[i][j] -= factor * matrix[k][j];
      vector[i] -= factor * vector[k];
    end
  end

  for (int k = size - 1; k >= 0; k--) begin
    solution[k] = vector[k];
    for (int j = k + 1; j < size; j++) solution[k] -= matrix[k][j] * solution[j];
    solution[k] /= matrix[k][k];
  end
  return 1'b1;
endfunction

// The same Gauss-Newton fit in double precision, with tau and d in chips and
// a and b in units of the prompt. The self-check measures the fixed-point
// fit against it.
function automatic fit_packet_t fit_shape_real(shape_vector_t shape, reference_table_t reference,
                                               output real tau, output real a, output real d, output real b);
  fit_packet_t result;
  real y[TAPS];
  real jacobian[TAPS][4];
  real matrix[4][4];
  real vector[4];
  real delta[4];
  real x;
  real direct_value;
  real direct_slope;
  real reflected_value;
  real reflected_slope;
  real residual;
  bit two_paths;
  int size;
  int status;
  int iterations;
  bit converged;

  foreach (y[k]) y[k] = real'(int'(shape[k])) / real'(SHAPE_ONE);
  tau = 0.0;
  a = 1.0;
  d = 0.5;
  b = 0.25;
  two_paths = 1'b1;
  status = FIT_TWO_PATHS;
  iterations = 0;

  for (int iteration = 1; iteration <= 4; iteration++) begin
    iterations = iteration;
    size = two_paths ? 4 : 2;

    // normal equations
    foreach (matrix[i, j]) matrix[i][j] = 0.0;
    foreach (vector[i]) vector[i] = 0.0;
    for (int k = 0; k < TAPS; k++) begin
      x = real'(k - PROMPT_TAP) / 8.0;
      reference_lookup(reference, x - tau, direct_value, direct_slope);
      reference_lookup(reference, x - tau - d, reflected_value, reflected_slope);
      if (!two_paths) begin
        reflected_value = 0.0;
        reflected_slope = 0.0;
      end
      residual = y[k] - (a * direct_value + b * reflected_value);
      jacobian[k][0] = -a * direct_slope - b * reflected_slope;
      jacobian[k][1] = direct_value;
      jacobian[k][2] = -b * reflected_slope;
      jacobian[k][3] = reflected_value;
      for (int i = 0; i < size; i++) begin
        vector[i] += jacobian[k][i] * residual;
        for (int j = 0; j < size; j++) matrix[i][j] += jacobian[k][i] * jacobian[k][j];
      end
    end

    if (!solve_normal(size, matrix, vector, delta)) begin
      if (two_paths) begin
        two_paths = 1'b0;
        b = 0.0;
        status = FIT_LINE_OF_SIGHT;
        continue;
      end
      status = FIT_NONE;
      break;
    end

    tau += delta[0];
    a += delta[1];
    if (two_paths) begin
      d += delta[2];
      b += delta[3];
    end
    converged = (delta[0] < 0.0 ? -delta[0] : delta[0]) < 1.0 / 4096.0;

    if (!two_paths && !(a > 0.0)) begin
      status = FIT_NONE;
      break;
    end
    if (two_paths && ((b < 0.0 ? -b : b) < 1.0 / 32.0 || d < 1.0 / 16.0 || d > 1.5)) begin
      two_paths = 1'b0;
      b = 0.0;
      status = FIT_LINE_OF_SIGHT;
      continue;
    end
    if (converged) break;
  end

  result = '0;
  result.iterations = 3'(iterations);
  result.status = 2'(status);
  if (status != FIT_NONE) begin
    result.code_error = 16'(quantize(tau, 4096.0, -32768, 32767));
    result.los_amplitude = 16'(quantize(a, 16384.0, -32768, 32767));
  end
  if (status == FIT_TWO_PATHS) begin
    result.reflection_delay = 16'(quantize(d, 4096.0, 0, 65535));
    result.reflection_amplitude = 16'(quantize(b, 16384.0, -32768, 32767));
  end
  return result;
endfunction

// fixed-point fit, bit for bit as the interface specifies it

typedef struct {
  longint mantissa;
  int exponent;
} scaled_value_t;

// position in 2^-10 entries
function automatic void fixed_lookup(reference_table_t reference, longint position, output longint value, output longint slope);
  longint index;
  longint lower;
  longint difference;
  index = position >>> 10;
  lower = table_entry(reference, int'(index));
  difference = table_entry(reference, int'(index) + 1) - lower;
  value = lower + (((position & 1023) * difference + 512) >>> 10);
  slope = saturate_bits(2 * difference, 16);
endfunction

// value close to mantissa x 2^exponent, with a 16-bit mantissa rounded to nearest
function automatic scaled_value_t normalize_value(longint value);
  scaled_value_t result;
  logic signed [31:0] word;
  logic [31:0] flipped;
  int lead;
  longint upper;
  word = 32'(value);
  flipped = word ^ {32{word[31]}};
  lead = 31;
  for (int bit_index = 0; bit_index < 31; bit_index++) if (flipped[bit_index]) lead = 30 - bit_index;
  word = word <<< lead;
  upper = longint'(word) >>> 15;
  result.mantissa = saturate_bits((upper >>> 1) + (upper & 1), 16);
  result.exponent = 16 - lead;
  return result;
endfunction

// product times 2^shift in sum units, truncated and saturated
function automatic longint scale_product(longint product, int shift);
  if (shift < 0) return product >>> (shift < -31 ? 31 : -shift);
  if (shift >= 3 && product != 0) return product < 0 ? -(longint'(1) <<< 31) : (longint'(1) <<< 31) - 1;
  return saturate_bits(product <<< shift, 32);
endfunction

// the same product rounded to a 16-bit mantissa
function automatic scaled_value_t narrow_product(longint product, int shift);
  scaled_value_t result;
  if (product >= (longint'(1) <<< 29) || product < -(longint'(1) <<< 29)) begin
    result.mantissa = saturate_bits((product >>> 15) + ((product >>> 14) & 1), 16);
    result.exponent = shift + 15;
  end else begin
    result.mantissa = saturate_bits((product >>> 14) + ((product >>> 13) & 1), 16);
    result.exponent = shift + 14;
  end
  return result;
endfunction

function automatic longint subtract_product(longint sum, scaled_value_t first, scaled_value_t second);
  return saturate_bits(sum - scale_product(first.mantissa * second.mantissa, first.exponent + second.exponent - 24), 32);
endfunction

// Gauss-Jordan elimination on the upper triangle, column 4 being the right side.
// Returns 0 when a pivot fails.
function automatic bit solve_fixed(int size, longint sums[4][5], output longint solution[4]);
  longint largest;
  scaled_value_t reciprocal;
  scaled_value_t pivot_row[5];
  scaled_value_t step[5];
  scaled_value_t multiplier;
  longint product;
  int shift;
  int last;

  largest = sums[0][0];
  for (int i = 1; i < size; i++) if (sums[i][i] > largest) largest = sums[i][i];
  foreach (solution[i]) solution[i] = 0;

  for (int p = 0; p < size; p++) begin
    if (!(sums[p][p] > (largest >>> 10)) || sums[p][p] < 1024) return 1'b0;
    reciprocal = normalize_value(sums[p][p]);
    reciprocal.exponent = 19 - reciprocal.exponent;
    reciprocal.mantissa = ((longint'(1) <<< 29) - 1) / reciprocal.mantissa;

    // pivot row over its diagonal
    for (int c = p + 1; c <= 4; c++) begin
      if (c >= size && c != 4) continue;
      pivot_row[c] = normalize_value(sums[p][c]);
      product = pivot_row[c].mantissa * reciprocal.mantissa;
      shift = pivot_row[c].exponent + reciprocal.exponent - 24;
      sums[p][c] = saturate_bits(scale_product(product, shift), 32);
      step[c] = narrow_product(product, shift);
    end

    // rows below, from the pivot row's entry in their column
    for (int r = p + 1; r < size; r++) begin
      for (int c = r; c <= 4; c++) begin
        if (c >= size && c != 4) continue;
        sums[r][c] = subtract_product(sums[r][c], pivot_row[r], step[c]);
      end
    end

    // rows above, from their own entry in the pivot column
    for (int r = 0; r < p; r++) begin
      multiplier = normalize_value(sums[r][p]);
      for (int c = p + 1; c <= 4; c++) begin
        if (c >= size && c != 4) continue;
        sums[r][c] = subtract_product(sums[r][c], multiplier, step[c]);
      end
    end
  end

  for (int i = 0; i < size; i++) solution[i] = sums[i][4];
  return 1'b1;
endfunction

function automatic longint limit_amplitude(longint value);
  if (value > 65535) return 65535;
  if (value < -65535) return -65535;
  return value;
endfunction

function automatic fit_packet_t fit_shape(shape_vector_t shape, reference_table_t reference);
  fit_packet_t result;
  longint tau;
  longint a;
  longint d;
  longint b;
  longint sums[4][5];
  longint solution[4];
  longint jacobian[5];
  longint position;
  longint direct_value;
  longint direct_slope;
  longint reflected_value;
  longint reflected_slope;
  longint model;
  longint slope;
  longint next_tau;
  longint next_a;
  longint next_d;
  longint next_b;
  bit two_paths;
  bit converged;
  int size;
  int status;
  int iterations;

  tau = 0;
  a = 16384;
  d = 32768;
  b = 4096;
  two_paths = 1'b1;
  status = FIT_TWO_PATHS;
  iterations = 0;

  for (int iteration = 1; iteration <= 4; iteration++) begin
    iterations = iteration;
    size = two_paths ? 4 : 2;

    // normal equations in 2^-24, the residual last
    foreach (sums[i, j]) sums[i][j] = 0;
    for (int k = 0; k < TAPS; k++) begin
      position = longint'(128 + 8 * (k - PROMPT_TAP)) * 1024;
      fixed_lookup(reference, position - tau, direct_value, direct_slope);
      fixed_lookup(reference, position - tau - d, reflected_value, reflected_slope);
      model = longint'(shape[k]) * 16384 + 8192 - a * direct_value - b * reflected_value;
      slope = 256 - b * reflected_slope;
      jacobian[0] = saturate_bits((slope - a * direct_slope) >>> 9, 17);
      jacobian[1] = direct_value;
      jacobian[2] = saturate_bits(slope >>> 9, 17);
      jacobian[3] = reflected_value;
      jacobian[4] = saturate_bits(model >>> 14, 17);
      for (int i = 0; i < 4; i++) begin
        for (int j = i; j <= 4; j++) sums[i][j] = saturate_bits(sums[i][j] + ((jacobian[i] * jacobian[j]) >>> 4), 32);
      end
    end

    if (!solve_fixed(size, sums, solution)) begin
      if (two_paths) begin
        two_paths = 1'b0;
        d = 0;
        b = 0;
        status = FIT_LINE_OF_SIGHT;
        continue;
      end
      status = FIT_NONE;
      break;
    end

    tau = saturate_bits(tau + ((solution[0] + 128) >>> 8), 20);
    a = limit_amplitude(a + ((solution[1] + 512) >>> 10));
    next_d = saturate_bits(d + ((solution[2] + 128) >>> 8), 20);
    next_b = limit_amplitude(b + ((solution[3] + 512) >>> 10));
    converged = solution[0] < 4096 && solution[0] > -4096;

    if (!two_paths && a <= 0) begin
      status = FIT_NONE;
      break;
    end
    if (two_paths && ((next_b < 512 && next_b > -512) || next_d < 4096 || next_d > 98304)) begin
      two_paths = 1'b0;
      d = 0;
      b = 0;
      status = FIT_LINE_OF_SIGHT;
      continue;
    end
    if (two_paths) begin
      d = next_d;
      b = next_b;
    end
    if (converged) break;
  end

  result = '0;
  result.iterations = 3'(iterations);
  result.status = 2'(status);
  if (status != FIT_NONE) begin
    result.code_error = 16'(saturate_bits((tau + 8) >>> 4, 16));
    result.los_amplitude = 16'(saturate_bits(a, 16));
  end
  if (status == FIT_TWO_PATHS) begin
    result.reflection_delay = 16'(d < 0 ? 0 : ((d + 8) >>> 4) > 65535 ? 65535 : (d + 8) >>> 4);
    result.reflection_amplitude = 16'(saturate_bits(b, 16));
  end
  return result;
endfunction

function automatic int absolute_difference(int x, int y);
  return x > y ? x - y : y - x;
endfunction

// FIT packet against the model's prediction, within the fit tolerances
function automatic bit fit_matches(fit_packet_t expected, fit_packet_t actual, output string reason);
  reason = "";
  if (actual.channel != expected.channel) reason = "channel";
  else if (actual.epoch != expected.epoch) reason = "epoch";
  else if (actual.status != expected.status) reason = "status";
  else if (actual.iterations != expected.iterations) reason = "iterations";
  else if (absolute_difference(int'(actual.code_error), int'(expected.code_error)) > FIT_TAU_TOLERANCE) reason = "code-phase error";
  else if (absolute_difference(int'(actual.los_amplitude), int'(expected.los_amplitude)) > FIT_AMPLITUDE_TOLERANCE) reason = "LOS amplitude";
  else if (absolute_difference(int'(actual.reflection_delay), int'(expected.reflection_delay)) > FIT_DELAY_TOLERANCE) reason = "reflection delay";
  else if (absolute_difference(int'(actual.reflection_amplitude), int'(expected.reflection_amplitude)) > FIT_AMPLITUDE_TOLERANCE) reason = "reflection amplitude";
  return reason == "";
endfunction

function automatic string describe_fit(fit_packet_t fit);
  return $sformatf("channel %0d epoch %0d status %0d iterations %0d tau %0d a %0d d %0d b %0d",
                   fit.channel, fit.epoch, fit.status, fit.iterations, fit.code_error,
                   fit.los_amplitude, fit.reflection_delay, fit.reflection_amplitude);
endfunction
