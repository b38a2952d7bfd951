// Trigger summary testbench package

`timescale 1ns / 1ps

package trigger_tb_pkg;

  typedef bit [191:0] tower_word_t;
  typedef bit [240:0] config_t;
  typedef bit [380:0] image_t;
  typedef bit [110:0] status_t;

  // Ring image: status in bits 110:0, memory test control in 139:111, release 2.0's configuration above
  localparam int IMAGE_BITS = 381;
  localparam int STATUS_BITS = 111;
  localparam int TEST_RUN_BIT = 111;
  localparam int CONFIG_LOW = 140;

  // Frame kinds, as in the reference model
  localparam int KIND_CENTRAL = 0;
  localparam int KIND_FULL = 1;
  localparam int KIND_EMPTY = 2;
  localparam int KIND_SPARSE = 3;

  // Partner status
  localparam int STATUS_ON_TIME = 0;
  localparam int STATUS_MISSING = 1;
  localparam int STATUS_LATE = 2;
  localparam int STATUS_MISMATCH = 3;

  localparam int EVENT_WORDS = 649;

  // Mix 32 bits
  function automatic bit [31:0] hash32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Generate one tower of a frame
  function automatic bit [11:0] tower(int unsigned seed, int kind, int eta, int phi);
    bit [31:0] mixed;
    bit [11:0] value;
    bit hot;
    if (kind == KIND_FULL) return 12'hfff;
    if (kind == KIND_EMPTY) return 12'h000;
    mixed = hash32(hash32(seed) + phi * 48 + eta);
    if (kind == KIND_SPARSE) begin
      value = {9'd0, mixed[2:0]};
      hot = mixed[16:9] == 0;
    end else begin
      value = {3'd0, mixed[8:0]};
      hot = mixed[13:9] == 0;
    end
    if (hot) value = mixed[27:16];
    return value;
  endfunction

  // Generate tower word k of a frame
  function automatic tower_word_t frame_word(int unsigned seed, int kind, int k);
    tower_word_t word;
    int phi;
    int eta0;
    phi = (k % 192) / 3;
    eta0 = 16 * ((k % 192) % 3);
    word = '0;
    for (int lane = 0; lane < 16; lane++) word[12*lane+:12] = tower(seed, kind, eta0 + lane, phi);
    return word;
  endfunction

  // Ring image fields
  function automatic image_t make_image(bit enable, bit leader, int busy, int wait_cycles, int gamma_high,
                                        int gamma_low, int jet_high, int jet_low, bit [164:0] mask);
    config_t config_bits;
    config_bits = '0;
    config_bits[0] = enable;
    config_bits[1] = leader;
    config_bits[4:2] = busy[2:0];
    config_bits[11:5] = wait_cycles[6:0];
    config_bits[25:12] = gamma_high[13:0];
    config_bits[39:26] = gamma_low[13:0];
    config_bits[57:40] = jet_high[17:0];
    config_bits[75:58] = jet_low[17:0];
    config_bits[240:76] = mask;
    return test_image(config_bits, 0, 0, '1);
  endfunction

  // Image of a configuration with the memory test's control fields
  function automatic image_t test_image(config_t config_bits, bit run, int skip, bit [11:0] select);
    return {config_bits, select, skip[15:0], run, {STATUS_BITS{1'b0}}};
  endfunction

  function automatic config_t config_of(image_t image);
    return image[IMAGE_BITS-1:CONFIG_LOW];
  endfunction

  function automatic int image_skip(image_t image);
    return int'(image[127:112]);
  endfunction

  function automatic bit [11:0] image_select(image_t image);
    return image[139:128];
  endfunction

  function automatic image_t reset_image();
    return make_image(0, 0, 2, 70, 16383, 16383, 262143, 262143, '1);
  endfunction

  function automatic int image_wait(config_t config_bits);
    return config_bits[11:5] > 70 ? 70 : int'(config_bits[11:5]);
  endfunction

  // Frame and its derived sums
  class frame_data;
    tower_word_t word[192];
    int sub[192];
    int jet[165];
    int cand_energy[32];
    int cand_eta[32];
    int cand_phi[32];

    function int grid(int eta, int phi);
      return int'(word[3 * phi + eta / 16][12*(eta%16)+:12]);
    endfunction

    // Sum subregion s over its 16 towers
    function int subregion(int s);
      int total;
      total = 0;
      for (int phi = 4 * (s / 12); phi < 4 * (s / 12) + 4; phi++)
        for (int eta = 4 * (s % 12); eta < 4 * (s % 12) + 4; eta++) total += grid(eta, phi);
      return total;
    endfunction

    function void compute_jets();
      for (int jp = 0; jp < 15; jp++)
        for (int je = 0; je < 11; je++)
          jet[11*jp+je] = sub[12*jp+je] + sub[12*jp+je+1] + sub[12*(jp+1)+je] + sub[12*(jp+1)+je+1];
    endfunction

    // Compute subregions, jets and candidates from the words
    function void compute();
      int energy;
      int region;
      for (int s = 0; s < 192; s++) sub[s] = subregion(s);
      compute_jets();
      for (int r = 0; r < 32; r++) begin
        cand_energy[r] = -1;
        cand_eta[r] = 0;
        cand_phi[r] = 0;
      end
      for (int phi = 0; phi < 63; phi++)
        for (int eta = 0; eta < 47; eta++) begin
          energy = grid(eta, phi) + grid(eta + 1, phi) + grid(eta, phi + 1) + grid(eta + 1, phi + 1);
          region = 2 * (phi / 4) + eta / 24;
          if (energy > cand_energy[region]) begin
            cand_energy[region] = energy;
            cand_eta[region] = eta;
            cand_phi[region] = phi;
          end
        end
    endfunction
  endclass

  // Lower median of the enabled partner jets
  function automatic void pileup_median(frame_data partner, bit [164:0] mask, output int median, output int count);
    int values[$];
    values = {};
    for (int p = 0; p < 165; p++)
      if (mask[p]) values.push_back(partner.jet[p]);
    values.sort();
    count = values.size();
    median = count == 0 ? 0 : values[(count-1)/2];
  endfunction

  // One event as the bench expects it
  class event_c;
    int id;
    int local_count;
    int tx_count;
    int pair_count;
    config_t cfg;
    bit cfg_ambiguous;
    int sof_cycle;
    int nwords;
    int last_cycle;
    bit complete;
    bit closed_short;
    int close_cycle;
    bit long_flag;
    bit overflow_flag;
    bit no_trg;
    frame_data own;

    // Partner frame
    bit paired;
    int pcount;
    bit pcut;
    int pcut_cycle;
    bit pcomplete;
    int plast_cycle;
    frame_data partner;

    // Slot: stored 0, 1 or 2 for not known
    int stored;
    bit alloc_done;
    bit holds;
    bit freed;
    int freed_cycle;

    // Trigger and expected results
    bit triggered;
    int trg_cycle;
    bit finalized;
    int status;
    int median;
    int npatches;
    bit [3:0] bits;
    bit [7:0] flags;
    bit error;
    bit jet_low_pass[165];
    bit jet_high_pass[165];
    bit gamma_low_pass[32];
    bit gamma_high_pass[32];

    // Level 1 and readout
    bit accepted;
    int accept_cycle;
    int lost_state;
    int reference_index;
    int missing_seen;
    int unmatched_seen;

    function new();
      own = new();
      partner = null;
      stored = 2;
      reference_index = -1;
      lost_state = 0;
    endfunction

    function int length();
      return stored == 1 ? EVENT_WORDS : 2;
    endfunction

    // Evaluate the pass flags and trigger bits
    function void evaluate();
      int jet_low;
      int jet_high;
      int gamma_low;
      int gamma_high;
      int reduced;
      bit [3:0] any_pass;
      jet_high = int'(cfg[57:40]);
      jet_low = int'(cfg[75:58]);
      gamma_high = int'(cfg[25:12]);
      gamma_low = int'(cfg[39:26]);
      median = 0;
      npatches = 0;
      if (complete && status == STATUS_ON_TIME && partner != null) pileup_median(partner, cfg[240:76], median, npatches);
      any_pass = '0;
      if (complete) begin
        own.compute();
        for (int p = 0; p < 165; p++) begin
          reduced = own.jet[p] > median ? own.jet[p] - median : 0;
          jet_low_pass[p] = reduced >= jet_low;
          jet_high_pass[p] = reduced >= jet_high;
          any_pass[0] |= jet_low_pass[p];
          any_pass[1] |= jet_high_pass[p];
        end
        for (int r = 0; r < 32; r++) begin
          reduced = own.cand_energy[r] > median / 16 ? own.cand_energy[r] - median / 16 : 0;
          gamma_low_pass[r] = reduced >= gamma_low;
          gamma_high_pass[r] = reduced >= gamma_high;
          any_pass[2] |= gamma_low_pass[r];
          any_pass[3] |= gamma_high_pass[r];
        end
      end
      bits = (complete && cfg[0]) ? any_pass : 4'b0;
      flags = '0;
      flags[1] = closed_short;
      flags[2] = long_flag;
      flags[3] = complete && status == STATUS_MISSING;
      flags[4] = complete && status == STATUS_LATE;
      flags[5] = complete && status == STATUS_MISMATCH;
      flags[6] = cfg[0];
      flags[7] = overflow_flag;
      error = |flags[5:1] || overflow_flag;
      finalized = 1;
    endfunction

    // Expected readout word, counters left at 0
    function bit [63:0] readout_word(int index);
      bit [63:0] word;
      int w;
      word = '0;
      if (index == 0) begin
        word[63:48] = local_count[15:0];
        word[47:32] = pair_count[15:0];
        word[31:24] = flags;
        word[24] = stored == 1;
        word[19:16] = bits;
      end else if (index == 1) begin
        word[25:18] = npatches[7:0];
        word[17:0] = median[17:0];
      end else if (index < 578) begin
        w = index - 2;
        word = own.word[w/3][64*(w%3)+:64];
      end else if (index < 633) begin
        w = index - 578;
        for (int slot = 0; slot < 3; slot++) begin
          word[20*slot+:18] = own.jet[3*w+slot][17:0];
          word[20*slot+18] = jet_low_pass[3*w+slot];
          word[20*slot+19] = jet_high_pass[3*w+slot];
        end
      end else begin
        w = index - 633;
        for (int slot = 0; slot < 2; slot++) begin
          word[32*slot+:14] = own.cand_energy[2*w+slot][13:0];
          word[32*slot+14+:6] = own.cand_eta[2*w+slot][5:0];
          word[32*slot+20+:6] = own.cand_phi[2*w+slot][5:0];
          word[32*slot+26] = gamma_low_pass[2*w+slot];
          word[32*slot+27] = gamma_high_pass[2*w+slot];
        end
      end
      return word;
    endfunction
  endclass

  // Planned tower stream of one frame; a frame planned for a release waits with word 0 on the port until the
  // first edge after the datapath is released
  class tower_plan;
    int time_of[$];
    int index_of[$];
    bit sof_of[$];
    int seed;
    int kind;
    bit at_release;
  endclass

  // Planned partner link words; overflow marks a frame sent so fast that the receiver's queue overflows
  class partner_plan;
    int time_of[$];
    bit [31:0] data_of[$];
    bit sof_of[$];
    bit auto_count;
    bit silent;
    bit overflow;
    bit at_release;
    int count_add;
  endclass

  // Configuration transfer into the core. The readout headers narrow the edges at which it may have committed
  // (commit_low to commit_high); committed marks one that a header has shown to be in force.
  class transfer_c;
    image_t image;
    int start_cycle;
    int certain_cycle;
    int earliest;
    bit dropped;
    bit ambiguous;
    int commit_low;
    int commit_high;
    bit committed;

    function void open_window(int from, int to);
      earliest = from;
      certain_cycle = to;
      commit_low = from;
      commit_high = to;
    endfunction
  endclass

  // Counted incident for the header counters
  class incident_c;
    int cycle;
    bit certain;
    event_c source;
  endclass

  // Memory test: macros 0 to 9 are the frame banks, 10 the jet SRAM, 11 the candidate SRAM
  localparam int MACROS = 12;
  localparam int FAULT_STUCK0 = 0;
  localparam int FAULT_STUCK1 = 1;
  localparam int FAULT_BITLINE = 2;
  localparam int FAULT_ADDRESS = 3;

  function automatic int macro_words(int macro);
    return macro == 11 ? 256 : 512;
  endfunction

  function automatic int macro_width(int macro);
    return macro == 11 ? 32 : 64;
  endfunction

  // Instance names of the macros, which the fault plusargs name by a part
  function automatic string macro_name(int macro);
    if (macro == 11) return "u_result_store.gamma.u_macro";
    if (macro == 10) return "u_result_store.jet.u_macro";
    return $sformatf("u_frame_store.bank[%0d].u_sram.u_macro", macro);
  endfunction

  // Fault of one macro model, as its plusargs give it
  class sram_fault;
    int kind;
    int macro;
    int address;
    int bit_index;
    int value;
    int other;

    function string text();
      case (kind)
        FAULT_STUCK0: return $sformatf("stuck0 in macro %0d at address %0d bit %0d", macro, address, bit_index);
        FAULT_STUCK1: return $sformatf("stuck1 in macro %0d at address %0d bit %0d", macro, address, bit_index);
        FAULT_BITLINE: return $sformatf("bit line %0d of macro %0d at %0d", bit_index, macro, value);
        default: return $sformatf("address %0d of macro %0d also reaching %0d", address, macro, other);
      endcase
    endfunction
  endclass

  // Word written as 0 under a background: all zeros, or the checkerboard
  function automatic bit [63:0] background_word(int background, int address, int width);
    bit [63:0] word;
    word = background == 0 ? 64'h0 : (address % 2 == 0 ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555);
    if (width == 32) word[63:32] = '0;
    return word;
  endfunction

  function automatic bit [63:0] width_mask(int width);
    return width == 32 ? 64'h0000_0000_FFFF_FFFF : '1;
  endfunction

  // One failing read: operation number from the test's first operation, place and expected XOR read
  class failing_read;
    int operation;
    int macro;
    int address;
    int element;
    bit [63:0] bits;
  endclass

  // March C- over the selected macros with their faults; the failing reads in test order
  class march_plan;
    bit [11:0] select;
    int skip;
    int operations;
    failing_read fails[$];

    function void build(bit [11:0] selected, int skip_count, sram_fault faults[$]);
      int base;
      select = selected;
      skip = skip_count;
      fails = {};
      base = 0;
      for (int macro = 0; macro < MACROS; macro++) begin
        sram_fault own[$];
        if (!select[macro]) continue;
        foreach (faults[i])
          if (faults[i].macro == macro) own.push_back(faults[i]);
        if (own.size() > 0) run_macro(macro, base, own);
        base += 20 * macro_words(macro);
      end
      operations = base;
    endfunction

    // Run the six elements under both backgrounds on a model of the faulty macro
    function void run_macro(int macro, int base, sram_fault own[$]);
      bit [63:0] memory[];
      bit [63:0] mask;
      int words;
      int width;
      int operation;
      int address;
      words = macro_words(macro);
      width = macro_width(macro);
      mask = width_mask(width);
      memory = new[words];
      operation = base;
      for (int background = 0; background < 2; background++)
        for (int element = 0; element < 6; element++)
          for (int step = 0; step < words; step++) begin
            bit [63:0] zero;
            address = (element == 3 || element == 4) ? words - 1 - step : step;
            zero = background_word(background, address, width);
            case (element)
              0: begin
                write(memory, own, address, zero);
                operation++;
              end
              1, 3: begin
                read(memory, own, macro, operation, address, 8 * background + element, zero, mask);
                write(memory, own, address, ~zero & mask);
                operation += 2;
              end
              2, 4: begin
                read(memory, own, macro, operation, address, 8 * background + element, ~zero & mask, mask);
                write(memory, own, address, zero);
                operation += 2;
              end
              default: begin
                read(memory, own, macro, operation, address, 8 * background + element, zero, mask);
                operation++;
              end
            endcase
          end
    endfunction

    // A write also reaches the other word of an address fault
    function void write(ref bit [63:0] memory[], input sram_fault own[$], input int address, input bit [63:0] data);
      memory[address] = data;
      foreach (own[i])
        if (own[i].kind == FAULT_ADDRESS && own[i].address == address) memory[own[i].other] = data;
    endfunction

    // A read senses stuck cells and stuck bit lines
    function void read(ref bit [63:0] memory[], input sram_fault own[$], input int macro, input int operation,
                       input int address, input int element, input bit [63:0] expected, input bit [63:0] mask);
      bit [63:0] sensed;
      failing_read item;
      sensed = memory[address];
      foreach (own[i]) begin
        if (own[i].kind == FAULT_BITLINE) sensed[own[i].bit_index] = own[i].value[0];
        if ((own[i].kind == FAULT_STUCK0 || own[i].kind == FAULT_STUCK1) && own[i].address == address)
          sensed[own[i].bit_index] = own[i].kind == FAULT_STUCK1;
      end
      if (((sensed ^ expected) & mask) == 0) return;
      item = new();
      item.operation = operation;
      item.macro = macro;
      item.address = address;
      item.element = element;
      item.bits = (sensed ^ expected) & mask;
      fails.push_back(item);
    endfunction

    // Status after the first counted failing reads
    function status_t status(int counted, bit done);
      return status_with_skip(counted, done, skip);
    endfunction

    function status_t status_with_skip(int counted, bit done, int recorded);
      status_t value;
      value = '0;
      value[0] = done;
      for (int i = 0; i < counted; i++) value[1 + fails[i].macro] = 1;
      value[28:13] = counted[15:0];
      if (counted > recorded) begin
        value[29] = 1;
        value[33:30] = fails[recorded].macro[3:0];
        value[42:34] = fails[recorded].address[8:0];
        value[46:43] = fails[recorded].element[3:0];
        value[110:47] = fails[recorded].bits;
      end
      return value;
    endfunction

    // Failing reads issued at or before an operation number
    function int fails_through(int operation);
      int count;
      count = 0;
      foreach (fails[i])
        if (fails[i].operation <= operation) count++;
      return count;
    endfunction
  endclass

  // Status history: a test from its first operation, or the cleared status of a core reset
  class test_epoch;
    int begin_edge;
    int stop_edge;
    march_plan plan;
  endclass

  function automatic string status_text(status_t value);
    return $sformatf("done %b fail %03h count %0d record %b macro %0d address %0d element %0d bits %016h", value[0],
                     value[12:1], value[28:13], value[29], value[33:30], value[42:34], value[46:43], value[110:47]);
  endfunction

endpackage
