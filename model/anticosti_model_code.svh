// first ten C/A chips (octal) typed in from Navstar GPS Space Segment/Navigation
// User Segment Interfaces, table of code phase assignments. Bit 9 is the first
// chip out and G1 starts at all ones, so G2 is their complement.
function automatic logic [9:0] ca_g2_initial(int prn);
  logic [9:0] first_chips;
  case (prn)
    1: first_chips = 10'o1440;
    2: first_chips = 10'o1620;
    3: first_chips = 10'o1710;
    4: first_chips = 10'o1744;
    5: first_chips = 10'o1133;
    6: first_chips = 10'o1455;
    default: first_chips = 'x;
  endcase
  return ~first_chips;
endfunction

// initial and final CM register states (octal) typed in from Navstar GPS Space
// Segment/Navigation User Segment Interfaces, table of L2 CM and CL code phase
// assignments. PRN 1 is checked against its final state, PRN 2 to 5 are not.
function automatic logic [26:0] cm_initial(int prn);
  case (prn)
    1: return 27'o742417664;
    2: return 27'o756014035;
    3: return 27'o002747144;
    4: return 27'o066265724;
    5: return 27'o601403471;
    default: return 'x;
  endcase
endfunction

function automatic logic [26:0] cm_final(int prn);
  case (prn)
    1: return 27'o552566002;
    default: return 'x;
  endcase
endfunction

function automatic int code_slots(bit band);
  return band == BAND_L2 ? L2_SLOTS : CA_LENGTH;
endfunction

function automatic logic [9:0] g1_step(logic [9:0] g1);
  return {g1[8:0], g1[9] ^ g1[2]};
endfunction

function automatic logic [9:0] g2_step(logic [9:0] g2);
  return {g2[8:0], g2[9] ^ g2[8] ^ g2[7] ^ g2[5] ^ g2[2] ^ g2[1]};
endfunction

// the register shifts towards bit 0, which is the output. The output enters
// bit 26 and is added into the tap stages as they shift, bit n - 1 holding
// stage n. Only this orientation takes the published initial states to the
// published final states.
function automatic logic [26:0] cm_step(logic [26:0] register);
  logic [26:0] taps;
  taps = '0;
  foreach (CM_TAPS[n]) taps[CM_TAPS[n] - 1] = 1'b1;
  taps[26] = 1'b1;
  return (register >> 1) ^ (register[0] ? taps : 27'd0);
endfunction

function automatic logic [47:0] generator_start(bit band, logic [31:0] code_select);
  if (band == BAND_L2) return {7'd0, 14'd0, code_select[26:0]};
  return {28'd0, code_select[9:0], 10'h3ff};
endfunction

function automatic logic [47:0] generator_advance(bit band, logic [31:0] code_select, logic [47:0] state);
  logic [26:0] register;
  logic [13:0] count;
  logic slot_cl;

  if (band == BAND_L1) return {28'd0, g2_step(state[19:10]), g1_step(state[9:0])};

  register = state[26:0];
  count = state[40:27];
  slot_cl = state[41];
  if (!slot_cl) begin
    if (count >= 14'(CM_LENGTH - 1)) begin
      register = code_select[26:0];
      count = '0;
    end else begin
      register = cm_step(register);
      count = count + 14'd1;
    end
  end
  return {6'd0, ~slot_cl, count, register};
endfunction

function automatic void generator_output(bit band, logic [47:0] state, output bit chip, output bit valid);
  if (band == BAND_L1) begin
    chip = state[9] ^ state[19];
    valid = 1'b1;
  end else begin
    chip = state[0];
    valid = !state[41];
  end
endfunction

// state of a generator that started at slot 0 and has advanced chip_index slots
function automatic logic [47:0] generator_state_at(bit band, logic [31:0] code_select, longint chip_index);
  logic [47:0] state;
  longint steps;

  steps = chip_index % longint'(code_slots(band));
  if (steps < 0) steps += longint'(code_slots(band));
  state = generator_start(band, code_select);
  for (longint n = 0; n < steps; n++) state = generator_advance(band, code_select, state);
  return state;
endfunction

// C/A chips (L1) or CM chips (L2, one per two slots) of one code period
function automatic void code_sequence(bit band, logic [31:0] code_select, ref bit chips[$]);
  logic [47:0] state;
  bit chip;
  bit valid;

  chips.delete();
  state = generator_start(band, code_select);
  for (int n = 0; n < code_slots(band); n++) begin
    generator_output(band, state, chip, valid);
    if (valid) chips.push_back(chip);
    state = generator_advance(band, code_select, state);
  end
endfunction
