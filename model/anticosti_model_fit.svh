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

function automatic real reference_entry(reference_table_t reference, int index);
  if (index < 0 || index > 255) return 0.0;
  return real'(int'(reference[index])) / real'(SHAPE_ONE);
endfunction

// nearest entry and its slope per chip, in units of 1.0
function automatic void reference_lookup(reference_table_t reference, real t, output real value, output real slope);
  int index;
  if (t < -4.0 || t > 4.0) begin
    value = 0.0;
    slope = 0.0;
    return;
  end
  index = int'($floor(t * 64.0 + 0.5)) + 128;
  value = reference_entry(reference, index);
  slope = (reference_entry(reference, index + 1) - reference_entry(reference, index - 1)) * 32.0;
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

function automatic int quantize(real value, real scale, int low, int high);
  real scaled;
  scaled = value * scale;
  if (scaled >= real'(high)) return high;
  if (scaled <= real'(low)) return low;
  return int'(scaled >= 0.0 ? $floor(scaled + 0.5) : -$floor(0.5 - scaled));
endfunction

// Gauss-Newton fit, tau and d in chips, a and b in units of the prompt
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

    // a failed four-parameter solve changes no parameter and drops to line of
    // sight for the remaining iterations, a failed two-parameter solve ends
    // the fit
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

    // a is held positive only in line of sight, and the iteration that
    // drops to line of sight is followed by at least one more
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

function automatic fit_packet_t fit_shape(shape_vector_t shape, reference_table_t reference);
  real tau;
  real a;
  real d;
  real b;
  return fit_shape_real(shape, reference, tau, a, d, b);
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
