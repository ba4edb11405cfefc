package vpa_model_pkg;

  localparam int ROWS = 4;
  localparam int COLUMNS = 6;
  localparam int WORDS = 256;
  localparam int BANKS = 8;
  localparam int WEIGHT_BANK = 6;

  // opcodes
  localparam int OP_NOP = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_DRAIN = 2;
  localparam int OP_CONV3X3 = 3;
  localparam int OP_WINDOW = 4;
  localparam int OP_EWISE = 5;
  localparam int OP_CNN = 6;

  // element-wise functions
  localparam int EW_ADD = 0;
  localparam int EW_SUB = 1;
  localparam int EW_ABSDIFF = 2;
  localparam int EW_MIN = 3;
  localparam int EW_MAX = 4;
  localparam int EW_MUL = 5;
  localparam int EW_SHL = 6;
  localparam int EW_ASR = 7;

  localparam int CNN_KEEP = 1;
  localparam int CNN_NOWB = 2;

  // micro-operation codes
  localparam int X_HOLD = 0;
  localparam int X_BANK = 1;
  localparam int X_NORTH = 2;
  localparam int X_SOUTH = 3;
  localparam int X_WEST = 4;
  localparam int X_EAST = 5;
  localparam int X_ALU = 6;
  localparam int X_RF = 7;

  localparam int MAC_NONE = 0;
  localparam int MAC_START = 1;
  localparam int MAC_ACCUMULATE = 2;

  localparam int MSRC_XW = 0;
  localparam int MSRC_AW = 1;
  localparam int MSRC_XRF = 2;
  localparam int MSRC_X = 3;

  localparam int ALU_ADD = 0;
  localparam int ALU_SUB = 1;
  localparam int ALU_ABSDIFF = 2;
  localparam int ALU_MIN = 3;
  localparam int ALU_MAX = 4;
  localparam int ALU_SHL = 5;
  localparam int ALU_ASR = 6;
  localparam int ALU_PASS = 7;

  typedef struct packed {
    logic [5:0] shift;
    logic wb;
    logic rf_wsrc;
    logic [2:0] rf_wa;
    logic rf_we;
    logic [2:0] rb;
    logic [2:0] ra;
    logic [2:0] alu;
    logic [1:0] msrc;
    logic [1:0] mac;
    logic asel;
    logic [2:0] xsel;
    logic valid;
  } uop_t;

  // one op bus cycle with everything the top feeds the tiles for it
  typedef struct packed {
    uop_t uop;
    logic [COLUMNS-1:0][63:0] bank_word;
    logic [COLUMNS-1:0][15:0] halo_north;
    logic [COLUMNS-1:0][15:0] halo_south;
    logic [63:0] west_x;
    logic [63:0] east_x;
    logic [COLUMNS-1:0][15:0] weight;
    logic [63:0] act;
    logic [7:0] dst_address;
    logic [7:0] block;
  } beat_t;

  typedef struct {
    int opcode;
    int src;
    int aux;
    int dst;
    int shift;
    int func;
    int count;
  } op_fields_t;

  typedef struct {
    int base;
    int north;
    int south;
    bit has_north;
    bit has_south;
    bit weights;
    int abank;
  } region_t;

  typedef struct {
    int bank;
    int address;
    bit [63:0] value;
    bit known;
    int block;
  } write_t;

  // field packing

  function automatic op_fields_t decode_op(bit [31:0] word);
    op_fields_t f;
    f.opcode = word[31:28];
    f.src = word[27:25];
    f.aux = word[24:22];
    f.dst = word[21:19];
    f.shift = word[18:13];
    f.func = word[12:10];
    f.count = word[7:0] == 0 ? 256 : word[7:0];
    return f;
  endfunction

  function automatic bit [31:0] encode_op(int opcode, int src, int aux, int dst, int shift, int func, int count);
    bit [31:0] word;
    word[31:28] = opcode[3:0];
    word[27:25] = src[2:0];
    word[24:22] = aux[2:0];
    word[21:19] = dst[2:0];
    word[18:13] = shift[5:0];
    word[12:10] = func[2:0];
    word[9:8] = 2'b00;
    word[7:0] = count[7:0];
    return word;
  endfunction

  function automatic region_t decode_region(bit [31:0] desc);
    region_t g;
    g.base = desc[7:0];
    g.north = desc[15:8];
    g.south = desc[23:16];
    g.has_north = desc[24];
    g.has_south = desc[25];
    g.weights = desc[26];
    g.abank = desc[29:27];
    return g;
  endfunction

  function automatic bit [31:0] encode_region(int base, int north, int south, bit has_north, bit has_south, bit weights, int abank);
    bit [31:0] desc;
    desc = '0;
    desc[7:0] = base[7:0];
    desc[15:8] = north[7:0];
    desc[23:16] = south[7:0];
    desc[24] = has_north;
    desc[25] = has_south;
    desc[26] = weights;
    desc[29:27] = abank[2:0];
    return desc;
  endfunction

  function automatic string op_name(int opcode);
    case (opcode)
      OP_NOP: return "NOP";
      OP_LOAD: return "LOAD";
      OP_DRAIN: return "DRAIN";
      OP_CONV3X3: return "CONV3X3";
      OP_WINDOW: return "WINDOW";
      OP_EWISE: return "EWISE";
      OP_CNN: return "CNN";
      default: return $sformatf("RESERVED%0d", opcode);
    endcase
  endfunction

  // arithmetic

  function automatic longint lane_value(bit [63:0] word, int lane);
    bit [15:0] v;
    v = word[16*lane +: 16];
    return longint'(signed'(v));
  endfunction

  function automatic bit [63:0] set_lane(bit [63:0] word, int lane, longint value);
    bit [63:0] w;
    w = word;
    w[16*lane +: 16] = value[15:0];
    return w;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint wrap40(longint value);
    bit [39:0] v;
    v = value[39:0];
    return longint'(signed'(v));
  endfunction

  function automatic int clamp_shift(int shift);
    return shift > 39 ? 39 : shift;
  endfunction

  // sat16((S >>> n) + S[n-1]) with S a 40-bit sum
  function automatic longint writeback(longint sum, int shift);
    longint s;
    longint rounded;
    s = wrap40(sum);
    rounded = s >>> shift;
    if (shift > 0) rounded = rounded + ((s >>> (shift - 1)) & 1);
    return sat16(rounded);
  endfunction

  function automatic longint alu(int code, longint a, longint b, int shift);
    longint difference;
    case (code)
      ALU_ADD: return sat16(a + b);
      ALU_SUB: return sat16(a - b);
      ALU_ABSDIFF: begin
        difference = a - b;
        return sat16(difference < 0 ? -difference : difference);
      end
      ALU_MIN: return a < b ? a : b;
      ALU_MAX: return a > b ? a : b;
      ALU_SHL: return sat16(a <<< (shift & 15));
      ALU_ASR: return a >>> (shift & 15);
      default: return a;
    endcase
  endfunction

  function automatic longint ewise(int func, longint a, longint b, int shift);
    int count;
    count = clamp_shift(shift);
    case (func)
      EW_ADD: return sat16(a + b);
      EW_SUB: return sat16(a - b);
      EW_ABSDIFF: return sat16(a > b ? a - b : b - a);
      EW_MIN: return a < b ? a : b;
      EW_MAX: return a > b ? a : b;
      EW_MUL: return writeback(a * b, count);
      EW_SHL: return sat16(a <<< (count > 15 ? 15 : count));
      default: return a >>> (count > 15 ? 15 : count);
    endcase
  endfunction

  // a word that a DRAIN will send, with the values it may take after a reset

  class expected_word;
    bit [63:0] value;
    bit known;
    bit [63:0] alternatives[$];
    int drain_index;
    int word_index;
    int bank;
    int address;
    bit last;
    string origin;
  endclass

  // reference model: banks, the 24 PEs and the op bus wavefront

  class vpa_model;

    bit [63:0] bank[BANKS][WORDS];
    bit known[BANKS][WORDS];
    bit uncertain[BANKS][WORDS];
    bit [63:0] alternatives[int][$];
    string writer[BANKS][WORDS];

    // PE registers, indexed [row][column]
    bit [15:0] x[ROWS][COLUMNS];
    bit [15:0] xe[ROWS][COLUMNS];
    bit [15:0] a[ROWS][COLUMNS];
    bit [15:0] rf[ROWS][COLUMNS][8];
    bit [31:0] p[ROWS][COLUMNS];
    bit [39:0] acc[ROWS][COLUMNS];
    bit [15:0] r[ROWS][COLUMNS];

    // the direct formula's CNN sums
    longint cnn_sum[ROWS][COLUMNS];
    bit keep_defined;

    bit [63:0] pixels[$];
    expected_word results[$];
    write_t journal[$];

    int operations;
    int drains;
    int cycles;
    int mismatches;
    int errors;
    int corrupt_drain_word;
    int drained_words;
    bit corrupt_feed;

    function new();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w < WORDS; w++) begin
          bank[b][w] = '0;
          known[b][w] = 0;
          uncertain[b][w] = 0;
          writer[b][w] = "";
        end
      end
      operations = 0;
      drains = 0;
      cycles = 0;
      mismatches = 0;
      errors = 0;
      corrupt_drain_word = -1;
      drained_words = 0;
      corrupt_feed = 0;
      reset_array();
    endfunction

    function void reset_array();
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          x[row][column] = '0;
          xe[row][column] = '0;
          a[row][column] = '0;
          p[row][column] = '0;
          acc[row][column] = '0;
          r[row][column] = '0;
          cnn_sum[row][column] = 0;
          for (int i = 0; i < 8; i++) rf[row][column][i] = '0;
        end
      end
      keep_defined = 1;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR %0t model: %s", $time, message);
    endfunction

    // bank access

    function bit [63:0] read_word(int bank_index, int address, ref bit ok);
      if (address > 255) begin
        fail($sformatf("region runs past address 255 (bank %0d address %0d)", bank_index, address));
        ok = 0;
        return '0;
      end
      if (!known[bank_index][address] || uncertain[bank_index][address]) ok = 0;
      return bank[bank_index][address];
    endfunction

    function void write_word(int bank_index, int address, bit [63:0] value, bit is_known, string origin);
      write_t entry;
      entry.bank = bank_index;
      entry.address = address;
      entry.value = bank[bank_index][address];
      entry.known = known[bank_index][address] && !uncertain[bank_index][address];
      entry.block = 0;
      journal.push_back(entry);
      bank[bank_index][address] = value;
      known[bank_index][address] = is_known;
      uncertain[bank_index][address] = 0;
      alternatives.delete(bank_index * WORDS + address);
      writer[bank_index][address] = origin;
    endfunction

    // preload a word without an operation, for the model's self-test
    function void poke(int bank_index, int address, bit [63:0] value);
      bank[bank_index][address] = value;
      known[bank_index][address] = 1;
      uncertain[bank_index][address] = 0;
      writer[bank_index][address] = "preload";
    endfunction

    // operations seen complete by the testbench
    function void commit();
      journal.delete();
    endfunction

    // compute reset: the PE registers clear, and every word written by an
    // operation not seen complete may hold its old or its new value
    function void compute_reset();
      bit lost[int];
      for (int i = journal.size() - 1; i >= 0; i--) begin
        int key;
        key = journal[i].bank * WORDS + journal[i].address;
        if (!alternatives.exists(key)) alternatives[key].push_back(bank[journal[i].bank][journal[i].address]);
        alternatives[key].push_back(journal[i].value);
        if (!journal[i].known) lost[key] = 1;
        uncertain[journal[i].bank][journal[i].address] = 1;
      end
      // a word whose old value was never known can no longer be checked
      foreach (lost[key]) begin
        alternatives.delete(key);
        uncertain[key / WORDS][key % WORDS] = 0;
        known[key / WORDS][key % WORDS] = 0;
      end
      journal.delete();
      reset_array();
    endfunction

    // a word seen on the result stream settles an uncertain one
    function void settle(int bank_index, int address, bit [63:0] value);
      if (!uncertain[bank_index][address]) return;
      bank[bank_index][address] = value;
      known[bank_index][address] = 1;
      uncertain[bank_index][address] = 0;
      alternatives.delete(bank_index * WORDS + address);
      writer[bank_index][address] = "settled after reset";
    endfunction

    // halo feeders: EXT[j] for j = -1 to 6, rows -1 to 4
    function void extended_block(region_t g, int block, int count, ref longint ext[8][6], ref bit ok);
      for (int j = 0; j < 8; j++) begin
        for (int y = 0; y < 6; y++) ext[j][y] = 0;
      end
      for (int j = -1; j <= COLUMNS; j++) begin
        int source_block;
        int column;
        bit [63:0] word;
        source_block = block;
        column = j;
        if (j < 0) begin
          source_block = block - 1;
          column = COLUMNS - 1;
        end
        if (j >= COLUMNS) begin
          source_block = block + 1;
          column = 0;
        end
        if (source_block < 0 || source_block >= count) continue;
        word = read_word(column, g.base + source_block, ok);
        for (int y = 0; y < ROWS; y++) ext[j + 1][y + 1] = lane_value(word, y);
        if (g.has_north) begin
          word = read_word(column, g.north + source_block, ok);
          ext[j + 1][0] = lane_value(word, ROWS - 1);
        end
        if (g.has_south) begin
          word = read_word(column, g.south + source_block, ok);
          ext[j + 1][ROWS + 1] = lane_value(word, 0);
        end
      end
    endfunction

    // I(y, x) of the Results table
    function longint pixel(ref longint ext[8][6], input int y, input int x);
      return ext[x + 1][y + 1];
    endfunction

    // direct formulas of the interface's Results table

    function void formula(op_fields_t f, region_t src, region_t aux, region_t dst, ref write_t writes[$]);
      writes.delete();
      case (f.opcode)
        OP_CONV3X3, OP_WINDOW: begin
          for (int b = 0; b < f.count; b++) begin
            longint ext[8][6];
            bit ok;
            longint coefficient[3][3];
            ok = 1;
            extended_block(src, b, f.count, ext, ok);
            if (f.opcode == OP_CONV3X3) begin
              for (int dy = -1; dy <= 1; dy++)
                for (int dx = -1; dx <= 1; dx++)
                  coefficient[dy + 1][dx + 1] = lane_value(read_word(WEIGHT_BANK, aux.base + 3 * (dy + 1) + dx + 1, ok), 0);
            end
            for (int c = 0; c < COLUMNS; c++) begin
              write_t w;
              w.bank = c;
              w.address = dst.base + b;
              w.value = '0;
              w.block = b;
              for (int row = 0; row < ROWS; row++) begin
                longint result;
                if (f.opcode == OP_CONV3X3) begin
                  longint sum;
                  sum = 0;
                  for (int dy = -1; dy <= 1; dy++)
                    for (int dx = -1; dx <= 1; dx++)
                      sum = wrap40(sum + coefficient[dy + 1][dx + 1] * pixel(ext, row + dy, c + dx));
                  result = writeback(sum, clamp_shift(f.shift));
                end else begin
                  result = pixel(ext, row, c);
                  for (int dy = -1; dy <= 1; dy++)
                    for (int dx = -1; dx <= 1; dx++) begin
                      longint v;
                      v = pixel(ext, row + dy, c + dx);
                      if (f.func == 3) result = v < result ? v : result;
                      else result = v > result ? v : result;
                    end
                end
                w.value = set_lane(w.value, row, result);
              end
              w.known = ok;
              writes.push_back(w);
            end
          end
        end
        OP_EWISE: begin
          for (int b = 0; b < f.count; b++) begin
            for (int c = 0; c < COLUMNS; c++) begin
              write_t w;
              bit ok;
              bit [63:0] first;
              bit [63:0] second;
              ok = 1;
              first = read_word(c, src.base + b, ok);
              second = '0;
              if (f.func != EW_SHL && f.func != EW_ASR) second = read_word(c, aux.base + b, ok);
              w.bank = c;
              w.address = dst.base + b;
              w.value = '0;
              w.block = b;
              for (int row = 0; row < ROWS; row++)
                w.value = set_lane(w.value, row, ewise(f.func, lane_value(first, row), lane_value(second, row), f.shift));
              w.known = ok;
              writes.push_back(w);
            end
          end
        end
        OP_CNN: begin
          int taps;
          bit ok;
          longint sum[ROWS][COLUMNS];
          taps = aux.south == 0 ? 256 : aux.south;
          ok = 1;
          if ((f.func & CNN_KEEP) != 0 && !keep_defined)
            fail("CNN with KEEP after a kernel that is not CNN: the interface leaves its start sum undefined");
          for (int row = 0; row < ROWS; row++)
            for (int c = 0; c < COLUMNS; c++)
              sum[row][c] = (f.func & CNN_KEEP) != 0 ? cnn_sum[row][c] : 0;
          for (int b = 0; b < f.count; b++) begin
            if (b > 0 && (f.func & CNN_KEEP) == 0) begin
              for (int row = 0; row < ROWS; row++)
                for (int c = 0; c < COLUMNS; c++) sum[row][c] = 0;
            end
            for (int k = 0; k < taps; k++) begin
              bit [63:0] activation;
              bit [63:0] weight0;
              bit [63:0] weight1;
              activation = read_word(src.abank, src.base + taps * b + k, ok);
              weight0 = read_word(WEIGHT_BANK, aux.base + k, ok);
              weight1 = read_word(WEIGHT_BANK + 1, aux.base + k, ok);
              for (int c = 0; c < COLUMNS; c++) begin
                longint weight;
                weight = c < 4 ? lane_value(weight0, c) : lane_value(weight1, c - 4);
                for (int row = 0; row < ROWS; row++)
                  sum[row][c] = wrap40(sum[row][c] + lane_value(activation, row) * weight);
              end
            end
            if ((f.func & CNN_NOWB) == 0) begin
              for (int c = 0; c < COLUMNS; c++) begin
                write_t w;
                w.bank = c;
                w.address = dst.base + b;
                w.value = '0;
                w.block = b;
                for (int row = 0; row < ROWS; row++)
                  w.value = set_lane(w.value, row, writeback(sum[row][c], clamp_shift(f.shift)));
                w.known = ok;
                writes.push_back(w);
              end
            end
          end
          for (int row = 0; row < ROWS; row++)
            for (int c = 0; c < COLUMNS; c++) cnn_sum[row][c] = sum[row][c];
        end
        default: ;
      endcase
    endfunction

    // sequencer: the micro-operation programs and the feeds that go with them

    function uop_t walk_uop(int xsel);
      uop_t u;
      u = '0;
      u.valid = 1;
      u.xsel = xsel[2:0];
      return u;
    endfunction

    // halo feeds of one walk step, as the feeder table gives them
    function void feed_halo(ref beat_t beat, input int step, ref longint ext[8][6]);
      for (int c = 0; c < COLUMNS; c++) begin
        longint north;
        longint south;
        north = 0;
        south = 0;
        case (step)
          1: north = pixel(ext, -1, c);
          8: north = pixel(ext, 0, c - 1);
          9: north = corrupt_feed ? 0 : pixel(ext, -1, c - 1);
          4: south = pixel(ext, ROWS - 1, c + 1);
          5: south = pixel(ext, ROWS, c + 1);
          default: ;
        endcase
        beat.halo_north[c] = north[15:0];
        beat.halo_south[c] = south[15:0];
      end
      for (int row = 0; row < ROWS; row++) begin
        longint west;
        longint east;
        west = 0;
        east = 0;
        if (step == 6) west = pixel(ext, row + 1, 0);
        if (step == 7) west = pixel(ext, row + 1, -1);
        if (step == 3) east = pixel(ext, row - 1, COLUMNS);
        beat.west_x[16*row +: 16] = west[15:0];
        beat.east_x[16*row +: 16] = east[15:0];
      end
    endfunction

    function void expand(op_fields_t f, region_t src, region_t aux, region_t dst, ref beat_t beats[$]);
      beats.delete();
      case (f.opcode)
        OP_CONV3X3, OP_WINDOW: begin
          int xsel_of_step[10];
          int tap_of_step[10];
          xsel_of_step = '{X_BANK, X_NORTH, X_HOLD, X_EAST, X_SOUTH, X_SOUTH, X_WEST, X_WEST, X_NORTH, X_NORTH};
          tap_of_step = '{4, 1, 0, 2, 5, 8, 7, 6, 3, 0};
          for (int b = 0; b < f.count; b++) begin
            longint ext[8][6];
            bit ok;
            int steps;
            ok = 1;
            extended_block(src, b, f.count, ext, ok);
            steps = f.opcode == OP_CONV3X3 ? 10 : 11;
            for (int step = 0; step < steps; step++) begin
              beat_t beat;
              beat = '0;
              beat.block = b[7:0];
              beat.dst_address = 8'(dst.base + b);
              if (step < 10) begin
                beat.uop = walk_uop(xsel_of_step[step]);
                feed_halo(beat, step, ext);
              end
              if (step == 0) begin
                for (int c = 0; c < COLUMNS; c++) beat.bank_word[c] = bank[c][(src.base + b) & 255];
              end
              if (f.opcode == OP_CONV3X3) begin
                if (step == 2) beat.uop = '0;
                else begin
                  longint coefficient;
                  coefficient = lane_value(bank[WEIGHT_BANK][(aux.base + tap_of_step[step]) & 255], 0);
                  beat.uop.msrc = MSRC_XW;
                  beat.uop.mac = step == 0 ? MAC_START : MAC_ACCUMULATE;
                  for (int c = 0; c < COLUMNS; c++) beat.weight[c] = coefficient[15:0];
                  if (step == 9) begin
                    beat.uop.wb = 1;
                    beat.uop.shift = 6'(clamp_shift(f.shift));
                  end
                end
              end else begin
                int function_code;
                function_code = f.func == 3 ? ALU_MIN : ALU_MAX;
                if (step == 1) begin
                  beat.uop.rf_we = 1;
                  beat.uop.rf_wa = f.aux[2:0];
                  beat.uop.rf_wsrc = 0;
                end
                if (step == 2 || (step >= 4 && step <= 9)) begin
                  beat.uop.rf_we = 1;
                  beat.uop.rf_wa = f.aux[2:0];
                  beat.uop.rf_wsrc = 1;
                  beat.uop.ra = f.aux[2:0];
                  beat.uop.alu = function_code[2:0];
                end
                if (step == 10) begin
                  beat.uop = walk_uop(X_ALU);
                  beat.uop.ra = f.aux[2:0];
                  beat.uop.alu = function_code[2:0];
                  beat.uop.mac = MAC_START;
                  beat.uop.msrc = MSRC_X;
                  beat.uop.wb = 1;
                  beat.uop.shift = 0;
                end
              end
              beats.push_back(beat);
            end
          end
        end
        OP_EWISE: begin
          bit shifts;
          shifts = f.func == EW_SHL || f.func == EW_ASR;
          for (int b = 0; b < f.count; b++) begin
            beat_t beat;
            beat = '0;
            beat.block = b[7:0];
            beat.dst_address = 8'(dst.base + b);
            beat.uop = walk_uop(X_BANK);
            for (int c = 0; c < COLUMNS; c++) beat.bank_word[c] = bank[c][(src.base + b) & 255];
            beats.push_back(beat);

            beat.uop = walk_uop(shifts ? X_HOLD : X_BANK);
            beat.uop.rf_we = 1;
            beat.uop.rf_wa = 0;
            beat.uop.rf_wsrc = 0;
            for (int c = 0; c < COLUMNS; c++) beat.bank_word[c] = shifts ? '0 : bank[c][(aux.base + b) & 255];
            beats.push_back(beat);

            beat.bank_word = '0;
            if (shifts) begin
              int count_of_shift;
              count_of_shift = clamp_shift(f.shift);
              if (count_of_shift > 15) count_of_shift = 15;
              beat.uop = walk_uop(X_ALU);
              beat.uop.ra = 0;
              beat.uop.alu = f.func == EW_SHL ? ALU_SHL : ALU_ASR;
              beat.uop.shift = 6'(count_of_shift);
              beats.push_back(beat);
              beat.uop = walk_uop(X_HOLD);
              beat.uop.mac = MAC_START;
              beat.uop.msrc = MSRC_X;
              beat.uop.wb = 1;
              beat.uop.shift = 0;
              beats.push_back(beat);
            end else if (f.func == EW_MUL) begin
              beat.uop = walk_uop(X_HOLD);
              beat.uop.mac = MAC_START;
              beat.uop.msrc = MSRC_XRF;
              beat.uop.rb = 0;
              beat.uop.wb = 1;
              beat.uop.shift = 6'(clamp_shift(f.shift));
              beats.push_back(beat);
            end else begin
              int function_code;
              case (f.func)
                EW_ADD: function_code = ALU_ADD;
                EW_SUB: function_code = ALU_SUB;
                EW_ABSDIFF: function_code = ALU_ABSDIFF;
                EW_MIN: function_code = ALU_MIN;
                default: function_code = ALU_MAX;
              endcase
              beat.uop = walk_uop(X_ALU);
              beat.uop.ra = 0;
              beat.uop.alu = function_code[2:0];
              beat.uop.mac = MAC_START;
              beat.uop.msrc = MSRC_X;
              beat.uop.wb = 1;
              beat.uop.shift = 0;
              beats.push_back(beat);
            end
          end
        end
        OP_CNN: begin
          int taps;
          taps = aux.south == 0 ? 256 : aux.south;
          for (int b = 0; b < f.count; b++) begin
            for (int k = 0; k < taps; k++) begin
              beat_t beat;
              bit [63:0] weight0;
              bit [63:0] weight1;
              beat = '0;
              beat.block = b[7:0];
              beat.dst_address = 8'(dst.base + b);
              beat.uop = walk_uop(X_HOLD);
              beat.uop.asel = 1;
              beat.uop.msrc = MSRC_AW;
              beat.uop.mac = (k == 0 && (f.func & CNN_KEEP) == 0) ? MAC_START : MAC_ACCUMULATE;
              if (k == taps - 1 && (f.func & CNN_NOWB) == 0) beat.uop.wb = 1;
              beat.uop.shift = 6'(clamp_shift(f.shift));
              beat.act = bank[src.abank][(src.base + taps * b + k) & 255];
              weight0 = bank[WEIGHT_BANK][(aux.base + k) & 255];
              weight1 = bank[WEIGHT_BANK + 1][(aux.base + k) & 255];
              for (int c = 0; c < COLUMNS; c++)
                beat.weight[c] = c < 4 ? weight0[16*c +: 16] : weight1[16*(c-4) +: 16];
              beats.push_back(beat);
            end
          end
        end
        default: ;
      endcase
    endfunction

    // the array: tile c executes the micro-operation issued in cycle t in
    // cycle t + 1 + c, and P, ACC and R follow it one cycle apart

    function void execute_beat(ref beat_t beat, input int c, ref bit [15:0] x_old[ROWS][COLUMNS],
                               ref bit [15:0] xe_old[ROWS][COLUMNS], ref bit [15:0] a_old[ROWS][COLUMNS],
                               ref bit [15:0] rf_old[ROWS][COLUMNS][8]);
      uop_t u;
      u = beat.uop;
      if (!u.valid) return;
      for (int row = 0; row < ROWS; row++) begin
        longint alu_out;
        longint operand;
        alu_out = alu(u.alu, longint'(signed'(rf_old[row][c][u.ra])), longint'(signed'(x_old[row][c])), u.shift[3:0]);
        case (u.xsel)
          X_HOLD: operand = longint'(signed'(x_old[row][c]));
          X_BANK: operand = lane_value(beat.bank_word[c], row);
          X_NORTH: operand = row == 0 ? longint'(signed'(beat.halo_north[c])) : longint'(signed'(x_old[row - 1][c]));
          X_SOUTH: operand = row == ROWS - 1 ? longint'(signed'(beat.halo_south[c])) : longint'(signed'(x_old[row + 1][c]));
          X_WEST: operand = c == 0 ? lane_value(beat.west_x, row) : longint'(signed'(xe_old[row][c - 1]));
          X_EAST: operand = c == COLUMNS - 1 ? lane_value(beat.east_x, row) : longint'(signed'(x_old[row][c + 1]));
          X_ALU: operand = alu_out;
          default: operand = longint'(signed'(rf_old[row][c][u.ra]));
        endcase
        x[row][c] = operand[15:0];
        if (u.asel) a[row][c] = c == 0 ? beat.act[16*row +: 16] : a_old[row][c - 1];
        if (u.rf_we) rf[row][c][u.rf_wa] = u.rf_wsrc ? alu_out[15:0] : x_old[row][c];
      end
    endfunction

    function void run_beats(ref beat_t beats[$], ref write_t writes[$]);
      int total;
      total = beats.size() + COLUMNS + 5;
      writes.delete();
      for (int n = 0; n < total; n++) begin
        bit [15:0] x_old[ROWS][COLUMNS];
        bit [15:0] xe_old[ROWS][COLUMNS];
        bit [15:0] a_old[ROWS][COLUMNS];
        bit [15:0] rf_old[ROWS][COLUMNS][8];
        bit [31:0] p_old[ROWS][COLUMNS];
        bit [39:0] acc_old[ROWS][COLUMNS];
        x_old = x;
        xe_old = xe;
        a_old = a;
        rf_old = rf;
        p_old = p;
        acc_old = acc;
        xe = x_old;
        for (int c = 0; c < COLUMNS; c++) begin
          int j;
          j = n - 1 - c;
          if (j >= 0 && j < beats.size()) execute_beat(beats[j], c, x_old, xe_old, a_old, rf_old);

          // product
          j = n - 2 - c;
          if (j >= 0 && j < beats.size() && beats[j].uop.valid) begin
            for (int row = 0; row < ROWS; row++) begin
              longint left;
              longint right;
              longint weight;
              weight = longint'(signed'(beats[j].weight[c]));
              left = longint'(signed'(x_old[row][c]));
              case (beats[j].uop.msrc)
                MSRC_XW: right = weight;
                MSRC_AW: begin
                  left = longint'(signed'(a_old[row][c]));
                  right = weight;
                end
                MSRC_XRF: right = longint'(signed'(rf_old[row][c][beats[j].uop.rb]));
                default: right = 1;
              endcase
              p[row][c] = 32'(left * right);
            end
          end

          // accumulate
          j = n - 3 - c;
          if (j >= 0 && j < beats.size() && beats[j].uop.valid && beats[j].uop.mac != MAC_NONE) begin
            for (int row = 0; row < ROWS; row++) begin
              longint product;
              product = longint'(signed'(p_old[row][c]));
              if (beats[j].uop.mac == MAC_START) acc[row][c] = 40'(product);
              else acc[row][c] = 40'(longint'(signed'(acc_old[row][c])) + product);
            end
          end

          // write-back, and the bank write that carries R
          j = n - 4 - c;
          if (j >= 0 && j < beats.size() && beats[j].uop.valid && beats[j].uop.wb) begin
            write_t w;
            w.bank = c;
            w.address = beats[j].dst_address;
            w.value = '0;
            w.known = 1;
            w.block = beats[j].block;
            for (int row = 0; row < ROWS; row++) begin
              longint result;
              result = writeback(longint'(signed'(acc_old[row][c])), beats[j].uop.shift);
              r[row][c] = result[15:0];
              w.value[16*row +: 16] = result[15:0];
            end
            writes.push_back(w);
          end
        end
        cycles++;
      end
    endfunction

    function void compare_paths(op_fields_t f, string label, ref write_t expected[$], ref write_t seen[$]);
      int position[int];
      if (expected.size() != seen.size()) begin
        mismatches++;
        fail($sformatf("%s: the wavefront wrote %0d words and the formula %0d", label, seen.size(), expected.size()));
      end
      foreach (seen[k]) position[seen[k].bank * WORDS + seen[k].address] = k;
      foreach (expected[i]) begin
        int key;
        key = expected[i].bank * WORDS + expected[i].address;
        if (!position.exists(key)) begin
          mismatches++;
          fail($sformatf("%s: the wavefront never wrote bank %0d address %0d", label, expected[i].bank, expected[i].address));
        end else if (expected[i].known && seen[position[key]].value != expected[i].value) begin
          mismatches++;
          fail($sformatf("%s block %0d column %0d: wavefront %h, formula %h", label, expected[i].block,
                         expected[i].bank, seen[position[key]].value, expected[i].value));
        end
      end
      if (f.opcode == OP_CNN) begin
        for (int row = 0; row < ROWS; row++)
          for (int c = 0; c < COLUMNS; c++)
            if (wrap40(longint'(signed'(acc[row][c]))) != cnn_sum[row][c]) begin
              mismatches++;
              fail($sformatf("%s: PE (%0d, %0d) holds %0d and the formula's sum is %0d", label, row, c,
                             wrap40(longint'(signed'(acc[row][c]))), cnn_sum[row][c]));
            end
      end
    endfunction

    // one accepted operation, with the descriptors captured at acceptance
    function void execute(bit [31:0] word, bit [31:0] desc[8], string label);
      op_fields_t f;
      region_t src;
      region_t aux;
      region_t dst;
      f = decode_op(word);
      src = decode_region(desc[f.src]);
      aux = decode_region(desc[f.aux]);
      dst = decode_region(desc[f.dst]);
      operations++;
      case (f.opcode)
        OP_LOAD: begin
          int words;
          words = dst.weights ? 2 * f.count : COLUMNS * f.count;
          for (int i = 0; i < words; i++) begin
            int bank_index;
            int address;
            if (pixels.size() == 0) begin
              fail($sformatf("%s needs %0d pixel words and only %0d were queued", label, words, i));
              break;
            end
            bank_index = dst.weights ? WEIGHT_BANK + i % 2 : i % COLUMNS;
            address = dst.weights ? dst.base + i / 2 : dst.base + i / COLUMNS;
            if (address > 255) begin
              fail($sformatf("%s runs past address 255", label));
              break;
            end
            write_word(bank_index, address, pixels.pop_front(), 1, $sformatf("%s word %0d", label, i));
          end
        end
        OP_DRAIN: begin
          int words;
          words = src.weights ? 2 * f.count : COLUMNS * f.count;
          for (int i = 0; i < words; i++) begin
            expected_word e;
            e = new();
            e.bank = src.weights ? WEIGHT_BANK + i % 2 : i % COLUMNS;
            e.address = src.weights ? src.base + i / 2 : src.base + i / COLUMNS;
            if (e.address > 255) begin
              fail($sformatf("%s runs past address 255", label));
              break;
            end
            e.value = bank[e.bank][e.address];
            e.known = known[e.bank][e.address] && !uncertain[e.bank][e.address];
            if (uncertain[e.bank][e.address]) e.alternatives = alternatives[e.bank * WORDS + e.address];
            else if (!known[e.bank][e.address])
              fail($sformatf("%s reads bank %0d address %0d, which holds no known value", label, e.bank, e.address));
            e.drain_index = drains;
            e.word_index = i;
            e.origin = writer[e.bank][e.address];
            e.last = i == words - 1;
            if (drained_words == corrupt_drain_word) e.value[0] = ~e.value[0];
            drained_words++;
            results.push_back(e);
          end
          drains++;
        end
        OP_CONV3X3, OP_WINDOW, OP_EWISE, OP_CNN: begin
          write_t expected[$];
          write_t seen[$];
          beat_t beats[$];
          bit formula_known[int];
          formula(f, src, aux, dst, expected);
          expand(f, src, aux, dst, beats);
          run_beats(beats, seen);
          compare_paths(f, label, expected, seen);
          foreach (expected[i]) formula_known[expected[i].bank * WORDS + expected[i].address] = expected[i].known;
          foreach (seen[i]) begin
            int key;
            key = seen[i].bank * WORDS + seen[i].address;
            if (seen[i].address > 255) begin
              fail($sformatf("%s writes past address 255", label));
              continue;
            end
            write_word(seen[i].bank, seen[i].address, seen[i].value, formula_known.exists(key) ? formula_known[key] : 1'b0,
                       $sformatf("%s block %0d column %0d", label, seen[i].block, seen[i].bank));
          end
          keep_defined = f.opcode == OP_CNN;
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
