// packet length in nibbles by type, 0 for an unknown type
function automatic int packet_nibbles(logic [7:0] kind);
  case (kind)
    PKT_CHAN_CTRL: return 6;
    PKT_CARR_RATE, PKT_CODE_RATE, PKT_CODE_SEL, PKT_CARR_PHASE: return 12;
    PKT_CODE_PHASE: return 24;
    PKT_EPOCH_CFG: return 10;
    PKT_REF_WRITE: return 8;
    PKT_STATUS_REQ: return 2;
    PKT_HIST_READ: return 6;
    PKT_PROMPT: return 22;
    PKT_FIT: return 26;
    PKT_TIME_MARK: return 10;
    PKT_STATUS: return 24;
    PKT_HIST_DATA: return 22;
    default: return 0;
  endcase
endfunction

function automatic void push_field(ref nibble_queue_t nibbles, input logic [95:0] value, input int bits);
  for (int n = bits / 4 - 1; n >= 0; n--) nibbles.push_back(value[4 * n +: 4]);
endfunction

function automatic logic [95:0] read_field(nibble_queue_t nibbles, ref int position, input int bits);
  logic [95:0] value;
  value = '0;
  for (int n = 0; n < bits / 4; n++) begin
    value = {value[91:0], nibbles[position]};
    position++;
  end
  return value;
endfunction

// packets from the host

function automatic nibble_queue_t channel_packet(logic [7:0] kind, int channel, logic [95:0] fields, int bits);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(kind), 8);
  push_field(nibbles, 96'(channel), 8);
  push_field(nibbles, fields, bits);
  return nibbles;
endfunction

function automatic nibble_queue_t chan_ctrl_packet(int channel, logic [7:0] control);
  return channel_packet(PKT_CHAN_CTRL, channel, 96'(control), 8);
endfunction

function automatic nibble_queue_t carr_rate_packet(int channel, logic [31:0] rate);
  return channel_packet(PKT_CARR_RATE, channel, 96'(rate), 32);
endfunction

function automatic nibble_queue_t code_rate_packet(int channel, logic [31:0] rate);
  return channel_packet(PKT_CODE_RATE, channel, 96'(rate), 32);
endfunction

function automatic nibble_queue_t code_sel_packet(int channel, logic [31:0] code_select);
  return channel_packet(PKT_CODE_SEL, channel, 96'(code_select), 32);
endfunction

function automatic nibble_queue_t carr_phase_packet(int channel, logic [31:0] phase);
  return channel_packet(PKT_CARR_PHASE, channel, 96'(phase), 32);
endfunction

function automatic nibble_queue_t code_phase_packet(int channel, logic [31:0] phase, logic [47:0] state);
  return channel_packet(PKT_CODE_PHASE, channel, 96'({phase, state}), 80);
endfunction

function automatic nibble_queue_t epoch_cfg_packet(logic [7:0] length, logic [23:0] prompt_floor);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_EPOCH_CFG), 8);
  push_field(nibbles, 96'(length), 8);
  push_field(nibbles, 96'(prompt_floor), 24);
  return nibbles;
endfunction

function automatic nibble_queue_t ref_write_packet(logic [7:0] address, logic [15:0] value);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_REF_WRITE), 8);
  push_field(nibbles, 96'(address), 8);
  push_field(nibbles, 96'(value), 16);
  return nibbles;
endfunction

function automatic nibble_queue_t status_req_packet();
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_STATUS_REQ), 8);
  return nibbles;
endfunction

function automatic nibble_queue_t hist_read_packet(logic [7:0] lane, logic [7:0] word);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_HIST_READ), 8);
  push_field(nibbles, 96'(lane), 8);
  push_field(nibbles, 96'(word), 8);
  return nibbles;
endfunction

// packets to the host, for expected replies

function automatic nibble_queue_t prompt_nibbles(prompt_packet_t packet);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_PROMPT), 8);
  push_field(nibbles, 96'(packet), 80);
  return nibbles;
endfunction

function automatic nibble_queue_t fit_nibbles(fit_packet_t packet);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_FIT), 8);
  push_field(nibbles, 96'(packet.channel), 8);
  push_field(nibbles, 96'(packet.epoch), 16);
  push_field(nibbles, 96'({2'b00, packet.status, 1'b0, packet.iterations}), 8);
  push_field(nibbles, 96'({packet.code_error, packet.los_amplitude, packet.reflection_delay, packet.reflection_amplitude}), 64);
  return nibbles;
endfunction

function automatic nibble_queue_t time_mark_nibbles(time_mark_packet_t packet);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_TIME_MARK), 8);
  push_field(nibbles, 96'(packet), 32);
  return nibbles;
endfunction

function automatic nibble_queue_t status_nibbles(status_packet_t packet);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_STATUS), 8);
  push_field(nibbles, 96'(packet), 88);
  return nibbles;
endfunction

function automatic nibble_queue_t hist_data_nibbles(hist_data_packet_t packet);
  nibble_queue_t nibbles;
  push_field(nibbles, 96'(PKT_HIST_DATA), 8);
  push_field(nibbles, 96'(packet), 80);
  return nibbles;
endfunction

// packets to the host, 0 for an unknown type, a wrong length or a nonzero
// reserved bit
function automatic bit parse_chip_packet(nibble_queue_t nibbles, output chip_packet_t packet);
  int position;
  logic [7:0] result;

  packet = '0;
  if (nibbles.size() < 2) return 1'b0;
  position = 0;
  packet.kind = 8'(read_field(nibbles, position, 8));
  if (packet_nibbles(packet.kind) == 0 || packet.kind[7] == 1'b0) return 1'b0;
  if (nibbles.size() != packet_nibbles(packet.kind)) return 1'b0;

  case (packet.kind)
    PKT_PROMPT: begin
      packet.prompt = prompt_packet_t'(80'(read_field(nibbles, position, 80)));
      return packet.prompt.flags[7:3] == 5'd0;
    end
    PKT_FIT: begin
      packet.fit.channel = 8'(read_field(nibbles, position, 8));
      packet.fit.epoch = 16'(read_field(nibbles, position, 16));
      result = 8'(read_field(nibbles, position, 8));
      packet.fit.iterations = result[2:0];
      packet.fit.status = result[5:4];
      packet.fit.code_error = 16'(read_field(nibbles, position, 16));
      packet.fit.los_amplitude = 16'(read_field(nibbles, position, 16));
      packet.fit.reflection_delay = 16'(read_field(nibbles, position, 16));
      packet.fit.reflection_amplitude = 16'(read_field(nibbles, position, 16));
      return result[7:6] == 2'd0 && result[3] == 1'b0;
    end
    PKT_TIME_MARK: packet.time_mark = time_mark_packet_t'(32'(read_field(nibbles, position, 32)));
    PKT_STATUS: begin
      packet.status = status_packet_t'(88'(read_field(nibbles, position, 88)));
      return packet.status.errors[15:13] == 3'd0;
    end
    PKT_HIST_DATA: packet.hist_data = hist_data_packet_t'(80'(read_field(nibbles, position, 80)));
    default: return 1'b0;
  endcase
  return 1'b1;
endfunction

// packets from the host, fields after the type right-aligned in order, 0 for
// an unknown type or a wrong length
function automatic bit parse_host_packet(nibble_queue_t nibbles, output logic [7:0] kind, output logic [95:0] fields);
  int position;
  kind = '0;
  fields = '0;
  if (nibbles.size() < 2) return 1'b0;
  position = 0;
  kind = 8'(read_field(nibbles, position, 8));
  if (packet_nibbles(kind) == 0 || kind[7] == 1'b1) return 1'b0;
  if (nibbles.size() != packet_nibbles(kind)) return 1'b0;
  fields = read_field(nibbles, position, 4 * (nibbles.size() - 2));
  return 1'b1;
endfunction
