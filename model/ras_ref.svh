// ============================================================================
// ras_ref.svh    Reference model of the Lathe-RAS memory path
// ============================================================================

typedef logic [255:0] half_data_t;
typedef logic [319:0] half_code_t;
typedef logic [511:0] line_data_t;
typedef logic [639:0] line_code_t;

localparam int STATUS_CLEAN = 0;
localparam int STATUS_CORRECTED = 1;
localparam int STATUS_UNCORRECTABLE = 2;

localparam int FORM_CLEAN = 0;
localparam int FORM_POISON = 1;
localparam int FORM_BAD = 2;

// ----------------------------------------------------------------------------
// Code arithmetic
// ----------------------------------------------------------------------------

// The coding routines sit in a class so that each is compiled once rather than
// expanded at every call. No routine calls another inside a loop, because the
// simulator was seen to drop loop results in that case.
`define RAS_GF_MUL(a, b) (((a) == 8'h00 || (b) == 8'h00) ? 8'h00 : gf_exp[gf_log[(a)] + gf_log[(b)]])

class ras_code;

  static logic [7:0] gf_exp [0:511];
  static int         gf_log [0:255];
  static logic [7:0] gf_p8_inverse;
  static logic [7:0] gf_poison_s1;

  static function void gf_init();
    int x;
    logic [7:0] sum;
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x] = i;
      x = x << 1;
      if (x & 'h100)
        x = x ^ 'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;
    sum = gf_exp[8] ^ gf_exp[9];
    gf_p8_inverse = gf_exp[255 - gf_log[sum]];
    gf_poison_s1 = `RAS_GF_MUL(8'hFF, sum);
  endfunction

  // ---------------------------------------------------------------------------
  // One RS(10,8) codeword, positions 0..9 in a 80-bit word
  // ---------------------------------------------------------------------------

  // check symbols so that S0 = S1 = 0
  static function logic [15:0] rs_check(logic [63:0] data);
    logic [7:0] sum0;
    logic [7:0] sum1;
    logic [7:0] symbol;
    logic [7:0] term;
    logic [7:0] p8;
    logic [7:0] p9;
    sum0 = 0;
    sum1 = 0;
    for (int i = 0; i < 8; i++) begin
      symbol = data[8*i +: 8];
      sum0 = sum0 ^ symbol;
      sum1 = sum1 ^ `RAS_GF_MUL(symbol, gf_exp[i]);
    end
    term = `RAS_GF_MUL(sum0, gf_exp[9]);
    term = sum1 ^ term;
    p8 = `RAS_GF_MUL(term, gf_p8_inverse);
    p9 = sum0 ^ p8;
    return {p9, p8};
  endfunction

  static function logic [15:0] rs_syndromes(logic [79:0] word);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] symbol;
    s0 = 0;
    s1 = 0;
    for (int j = 0; j < 10; j++) begin
      symbol = word[8*j +: 8];
      s0 = s0 ^ symbol;
      s1 = s1 ^ `RAS_GF_MUL(symbol, gf_exp[j]);
    end
    return {s1, s0};
  endfunction

  // returns the status, corrects the word in place
  static function int rs_decode(inout logic [79:0] word, input bit erase_valid, input int erase_dev);
    logic [15:0] syndromes;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] located;
    int hits;
    int where;
    syndromes = rs_syndromes(word);
    s0 = syndromes[7:0];
    s1 = syndromes[15:8];
    if (s0 == 0 && s1 == 0)
      return STATUS_CLEAN;
    if (erase_valid) begin
      located = `RAS_GF_MUL(s0, gf_exp[erase_dev]);
      if (s0 != 0 && s1 == located) begin
        word[8*erase_dev +: 8] = word[8*erase_dev +: 8] ^ s0;
        return STATUS_CORRECTED;
      end
      return STATUS_UNCORRECTABLE;
    end
    if (s0 == 0)
      return STATUS_UNCORRECTABLE;
    hits = 0;
    where = 0;
    for (int j = 0; j < 10; j++) begin
      located = `RAS_GF_MUL(s0, gf_exp[j]);
      if (s1 == located) begin
        hits++;
        where = j;
      end
    end
    if (hits != 1)
      return STATUS_UNCORRECTABLE;
    word[8*where +: 8] = word[8*where +: 8] ^ s0;
    return STATUS_CORRECTED;
  endfunction

  // ---------------------------------------------------------------------------
  // Codewords in a line, PHY layout
  // ---------------------------------------------------------------------------

  // codeword c sits in half c/4, byte c%4 of every device
  static function logic [79:0] get_word(line_code_t code, int c);
    logic [79:0] word;
    int base;
    base = 320 * (c / 4) + 8 * (c % 4);
    for (int d = 0; d < 10; d++)
      word[8*d +: 8] = code[base + 32*d +: 8];
    return word;
  endfunction

  static function line_code_t put_word(line_code_t code, int c, logic [79:0] word);
    int base;
    base = 320 * (c / 4) + 8 * (c % 4);
    for (int d = 0; d < 10; d++)
      code[base + 32*d +: 8] = word[8*d +: 8];
    return code;
  endfunction

  static function line_code_t encode_word(line_code_t code, line_data_t data, int c, bit poison);
    logic [63:0] symbols;
    logic [15:0] check;
    symbols = data[64*c +: 64];
    check = rs_check(symbols);
    if (poison)
      check = check ^ 16'hFFFF;
    return put_word(code, c, {check, symbols});
  endfunction

  static function line_code_t encode_line(line_data_t data, bit poison);
    line_code_t code;
    code = 0;
    code = encode_word(code, data, 0, poison);
    code = encode_word(code, data, 1, poison);
    code = encode_word(code, data, 2, poison);
    code = encode_word(code, data, 3, poison);
    code = encode_word(code, data, 4, poison);
    code = encode_word(code, data, 5, poison);
    code = encode_word(code, data, 6, poison);
    code = encode_word(code, data, 7, poison);
    return code;
  endfunction

  static function int decode_word(line_code_t code, int c, bit erase_valid, int erase_dev,
                                  inout line_data_t data);
    logic [79:0] word;
    int status;
    word = get_word(code, c);
    status = rs_decode(word, erase_valid, erase_dev);
    data[64*c +: 64] = word[63:0];
    return status;
  endfunction

  static function int decode_line(line_code_t code, bit erase_valid, int erase_dev, output line_data_t data);
    int status [8];
    int worst;
    data = 0;
    status[0] = decode_word(code, 0, erase_valid, erase_dev, data);
    status[1] = decode_word(code, 1, erase_valid, erase_dev, data);
    status[2] = decode_word(code, 2, erase_valid, erase_dev, data);
    status[3] = decode_word(code, 3, erase_valid, erase_dev, data);
    status[4] = decode_word(code, 4, erase_valid, erase_dev, data);
    status[5] = decode_word(code, 5, erase_valid, erase_dev, data);
    status[6] = decode_word(code, 6, erase_valid, erase_dev, data);
    status[7] = decode_word(code, 7, erase_valid, erase_dev, data);
    worst = STATUS_CLEAN;
    for (int c = 0; c < 8; c++)
      if (status[c] > worst)
        worst = status[c];
    return worst;
  endfunction

  // 0 clean, 1 poison signature, 2 anything else
  static function int word_form(line_code_t code, int c);
    logic [15:0] syndromes;
    syndromes = rs_syndromes(get_word(code, c));
    if (syndromes == 16'h0000)
      return 0;
    if (syndromes[7:0] == 8'h00 && syndromes[15:8] == gf_poison_s1)
      return 1;
    return 2;
  endfunction

  // a written line must be clean, or carry the poison signature in every codeword
  static function int line_form(line_code_t code);
    int form [8];
    int clean;
    int poison;
    form[0] = word_form(code, 0);
    form[1] = word_form(code, 1);
    form[2] = word_form(code, 2);
    form[3] = word_form(code, 3);
    form[4] = word_form(code, 4);
    form[5] = word_form(code, 5);
    form[6] = word_form(code, 6);
    form[7] = word_form(code, 7);
    clean = 0;
    poison = 0;
    for (int c = 0; c < 8; c++) begin
      if (form[c] == 0)
        clean++;
      if (form[c] == 1)
        poison++;
    end
    if (clean == 8)
      return FORM_CLEAN;
    if (poison == 8)
      return FORM_POISON;
    return FORM_BAD;
  endfunction

  // random nonzero symbols on one device in both halves
  static function line_code_t device_error(line_code_t code, int dev);
    logic [31:0] first;
    logic [31:0] second;
    first = $urandom;
    second = $urandom;
    first = first | 32'h0101_0101;
    second = second | 32'h0202_0202;
    code[32*dev +: 32] = code[32*dev +: 32] ^ first;
    code[320 + 32*dev +: 32] = code[320 + 32*dev +: 32] ^ second;
    return code;
  endfunction

endclass

function automatic void gf_init();
  ras_code::gf_init();
endfunction

function automatic line_code_t encode_line(line_data_t data, bit poison);
  return ras_code::encode_line(data, poison);
endfunction

function automatic int decode_line(line_code_t code, bit erase_valid, int erase_dev, output line_data_t data);
  return ras_code::decode_line(code, erase_valid, erase_dev, data);
endfunction

function automatic int line_form(line_code_t code);
  return ras_code::line_form(code);
endfunction

function automatic line_code_t device_error(line_code_t code, int dev);
  return ras_code::device_error(code, dev);
endfunction

// ----------------------------------------------------------------------------
// Line addresses and contents
// ----------------------------------------------------------------------------

function automatic int addr_rank(logic [31:0] addr);
  return int'(addr[31:29]);
endfunction

function automatic int addr_bank(logic [31:0] addr);
  return int'(addr[5:1]);
endfunction

function automatic int addr_lane(logic [31:0] addr);
  return int'(addr[0]);
endfunction

function automatic logic [31:0] make_addr(int rank, int line);
  return {rank[2:0], line[28:0]};
endfunction

// contents of a line that was never written
function automatic line_data_t initial_line(logic [31:0] addr);
  line_data_t value;
  logic [31:0] state;
  state = addr ^ 32'h5A17_C3E9;
  for (int i = 0; i < 16; i++) begin
    state = state * 32'h0019_660D + 32'h3C6E_F35F + i;
    value[32*i +: 32] = state ^ (state >> 13);
  end
  return value;
endfunction

function automatic line_data_t random_line();
  line_data_t value;
  for (int i = 0; i < 16; i++)
    value[32*i +: 32] = $urandom;
  return value;
endfunction

// ----------------------------------------------------------------------------
// Host view: the line the mesh must read back
// ----------------------------------------------------------------------------

line_data_t ref_data    [logic [31:0]];
bit         ref_poison  [logic [31:0]];
bit         ref_unknown [logic [31:0]];

function automatic line_data_t ref_line(logic [31:0] addr);
  if (ref_data.exists(addr))
    return ref_data[addr];
  return initial_line(addr);
endfunction

function automatic bit ref_line_poison(logic [31:0] addr);
  return ref_poison.exists(addr) ? ref_poison[addr] : 1'b0;
endfunction

function automatic bit ref_line_unknown(logic [31:0] addr);
  return ref_unknown.exists(addr) ? ref_unknown[addr] : 1'b0;
endfunction

function automatic void ref_host_write(logic [31:0] addr, line_data_t data);
  ref_data[addr] = data;
  ref_poison[addr] = 0;
  ref_unknown[addr] = 0;
endfunction

// ----------------------------------------------------------------------------
// DRAM contents, encoded, by physical line
// ----------------------------------------------------------------------------

line_code_t dram [logic [31:0]];

function automatic line_code_t dram_line(logic [31:0] addr);
  if (dram.exists(addr))
    return dram[addr];
  return encode_line(initial_line(addr), 1'b0);
endfunction

// ----------------------------------------------------------------------------
// Configuration as programmed
// ----------------------------------------------------------------------------

bit        cfg_scrub_enable;
bit        cfg_spare_enable;
int        cfg_spare_rank;
int        cfg_rank_lines_log2;
int        cfg_scrub_interval;
int        cfg_scrub_limit;
int        cfg_threshold   [8];
bit        cfg_erase_valid [8];
int        cfg_erase_dev   [8];

function automatic void cfg_reset();
  cfg_scrub_enable = 0;
  cfg_spare_enable = 0;
  cfg_spare_rank = 0;
  cfg_rank_lines_log2 = 29;
  cfg_scrub_interval = 'h1000;
  cfg_scrub_limit = 'h1FFF_FFFF;
  for (int r = 0; r < 8; r++) begin
    cfg_threshold[r] = 'hFFFF;
    cfg_erase_valid[r] = 0;
    cfg_erase_dev[r] = 0;
  end
endfunction

// ----------------------------------------------------------------------------
// Error counts and the spare
// ----------------------------------------------------------------------------

int unsigned ref_count [256];
int unsigned ref_rank_total [8];
longint      ref_corrected;
longint      ref_uncorrectable;
int          ref_spare_state;
int          ref_spare_owner;
bit [7:0]    ref_spare_pending;
int          ref_spare_writes;
int          ref_migrations;
bit          ref_event_pending;
bit          ref_event_uncorrectable;
bit [7:0]    ref_crossed;

function automatic void ref_counts_reset();
  for (int i = 0; i < 256; i++)
    ref_count[i] = 0;
  for (int r = 0; r < 8; r++)
    ref_rank_total[r] = 0;
  ref_corrected = 0;
  ref_uncorrectable = 0;
  ref_spare_state = 0;
  ref_spare_owner = 0;
  ref_spare_pending = 0;
  ref_spare_writes = 0;
  ref_migrations = 0;
  ref_event_pending = 0;
  ref_event_uncorrectable = 0;
  ref_crossed = 0;
endfunction

// a crossing or a kick: start when the spare is free and enabled, else pending
function automatic void ref_start_migration(int rank);
  if (rank == cfg_spare_rank)
    return;
  if (ref_spare_state == 0 && cfg_spare_enable) begin
    ref_spare_state = 1;
    ref_spare_owner = rank;
    ref_spare_writes = 0;
    ref_spare_pending[rank] = 0;
    ref_migrations++;
  end else if (!(ref_spare_state != 0 && ref_spare_owner == rank)) begin
    ref_spare_pending[rank] = 1;
    ref_event_pending = 1;
  end
endfunction

function automatic void ref_check_crossing(int rank);
  if (rank == cfg_spare_rank || ref_crossed[rank])
    return;
  if (ref_rank_total[rank] > cfg_threshold[rank]) begin
    ref_crossed[rank] = 1;
    ref_start_migration(rank);
  end
endfunction

// one decoded line of any kind at physical address addr
function automatic void ref_count_line(logic [31:0] addr, int status);
  int index;
  int rank;
  rank = addr_rank(addr);
  index = rank * 32 + addr_bank(addr);
  if (status == STATUS_CORRECTED) begin
    if (ref_count[index] < 'hFFFF)
      ref_count[index]++;
    if (ref_rank_total[rank] < 'hFFFF)
      ref_rank_total[rank]++;
    if (ref_corrected < 64'hFFFF_FFFF)
      ref_corrected++;
    ref_check_crossing(rank);
  end else if (status == STATUS_UNCORRECTABLE) begin
    if (ref_uncorrectable < 64'hFFFF_FFFF)
      ref_uncorrectable++;
    ref_event_uncorrectable = 1;
  end
endfunction

// a rank holds at most 2^29 lines, whatever rank_lines_log2 asks for
function automatic int ref_rank_lines();
  return 1 << (cfg_rank_lines_log2 > 29 ? 29 : cfg_rank_lines_log2);
endfunction

// a spare write was sent; the boundary follows it
function automatic void ref_spare_write();
  ref_spare_writes++;
  if (ref_spare_state == 1 && ref_spare_writes == ref_rank_lines())
    ref_spare_state = 2;
endfunction

function automatic int ref_boundary(int rank);
  if (ref_spare_state != 0 && ref_spare_owner == rank)
    return ref_spare_writes;
  return 0;
endfunction

// physical line that holds a host line
function automatic logic [31:0] ref_physical(logic [31:0] addr);
  int rank;
  int line;
  rank = addr_rank(addr);
  line = int'(addr[28:0]);
  if (line < ref_boundary(rank))
    return make_addr(cfg_spare_rank, line);
  return addr;
endfunction

// status of the line the host would read now, from the DRAM contents
function automatic int ref_stored_status(logic [31:0] addr, output line_data_t data);
  logic [31:0] where;
  int rank;
  where = ref_physical(addr);
  rank = addr_rank(where);
  return decode_line(dram_line(where), cfg_erase_valid[rank], cfg_erase_dev[rank], data);
endfunction

// expected scrub address after addr
function automatic logic [31:0] ref_scrub_next(logic [31:0] addr);
  int rank;
  int line;
  rank = addr_rank(addr);
  line = int'(addr[28:0]);
  if (line >= cfg_scrub_limit) begin
    line = 0;
    rank = (rank + 1) % 8;
  end else begin
    line++;
  end
  return make_addr(rank, line);
endfunction
