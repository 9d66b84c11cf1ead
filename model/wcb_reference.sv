// Write-combining buffer reference model
package wcb_reference;

  // Slot opcodes
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_PARTIAL = 4'd2;
  localparam logic [3:0] OP_POISONED = 4'd3;
  localparam logic [3:0] OP_READ = 4'd4;

  // Request stream kinds
  localparam logic [3:0] REQ_FILL = 4'd1;
  localparam logic [3:0] REQ_READ = 4'd2;
  localparam logic [3:0] REQ_OTHER = 4'd3;
  localparam logic [3:0] REQ_WRITE = 4'd4;
  localparam logic [3:0] REQ_POISON = 4'd5;
  localparam logic [3:0] REQ_RESET = 4'd15;

  // Eviction kinds
  localparam logic [1:0] EVICT_LINE = 2'd0;
  localparam logic [1:0] EVICT_READ = 2'd1;
  localparam logic [1:0] EVICT_WRITE = 2'd2;
  localparam logic [1:0] EVICT_FLUSH = 2'd3;

  typedef struct packed {
    logic [3:0] opcode;
    logic [11:0] tag;
    logic [45:0] address;
    logic [63:0] enables;
    logic [511:0] data;
  } message_t;

  // Versions of one sector in link order, version 0 being flash
  class SectorHistory;
    logic [511:0] data[$];
    int write_index[$];
    int flash_version;
    int completed_version;
  endclass

  typedef struct {
    logic [11:0] tag;
    logic [45:0] address;
    int version;
  } store_record_t;

  typedef struct {
    message_t message;
    int version_before;
    int version_after;
    bit flushed;
    bit message_dirty;
    bit message_seen;
  } partial_record_t;

  typedef struct {
    message_t message;
    int version_low;
    int version_high;
  } request_record_t;

  function automatic logic [511:0] initial_data(logic [45:0] address);
    logic [511:0] value;
    logic [31:0] state;
    state = address[31:0] ^ {address[45:32], 18'h2a5f3};
    for (int i = 0; i < 16; i++) begin
      state = state * 32'd1664525 + 32'd1013904223 + {18'd0, address[45:32]};
      value[32*i +: 32] = state ^ {state[15:0], state[31:16]};
    end
    return value;
  endfunction

  function automatic logic [511:0] merge_bytes(logic [511:0] old_data, logic [511:0] new_data,
                                               logic [63:0] enables);
    logic [511:0] result;
    result = old_data;
    for (int i = 0; i < 64; i++) begin
      if (enables[i]) result[8*i +: 8] = new_data[8*i +: 8];
    end
    return result;
  endfunction

  class ReferenceModel;
    SectorHistory sectors[logic [45:0]];
    logic [511:0] flash[logic [45:0]];
    store_record_t stores[$];
    partial_record_t partial_messages[$];
    partial_record_t partial_beats[$];
    request_record_t requests[$];
    request_record_t read_data_pending[$];
    int write_count;
    int reset_write_index;
    int errors;
    int stores_sent;
    int stores_completed;
    int stores_since_reset;
    int lines_streamed;
    int lines_since_reset;
    int partials_sent;
    int partials_done;
    int reads_sent;
    int reads_done;
    int read_data_checked;
    int others_done;

    function void fail(string text);
      errors++;
      $display("ERROR %0t: %s", $realtime, text);
    endfunction

    function logic [511:0] flash_read(logic [45:0] address);
      if (flash.exists(address)) return flash[address];
      return initial_data(address);
    endfunction

    function SectorHistory history(logic [45:0] address);
      SectorHistory entry;
      if (sectors.exists(address)) return sectors[address];
      entry = new();
      entry.data.push_back(flash_read(address));
      entry.write_index.push_back(-1);
      entry.flash_version = 0;
      entry.completed_version = 0;
      sectors[address] = entry;
      return entry;
    endfunction

    // Record writes and requests in link order
    function void record_write(message_t message);
      SectorHistory entry;
      partial_record_t partial;
      store_record_t store;
      logic [63:0] enables;
      entry = history(message.address);
      if (message.opcode == OP_STORE) begin
        entry.data.push_back(message.data);
        entry.write_index.push_back(write_count);
        store.tag = message.tag;
        store.address = message.address;
        store.version = entry.data.size() - 1;
        stores.push_back(store);
        stores_sent++;
      end else begin
        enables = (message.opcode == OP_POISONED) ? '1 : message.enables;
        partial.message = message;
        partial.version_before = entry.data.size() - 1;
        entry.data.push_back(merge_bytes(entry.data[entry.data.size() - 1], message.data, enables));
        entry.write_index.push_back(write_count);
        partial.version_after = entry.data.size() - 1;
        partial.flushed = 0;
        partial.message_dirty = 0;
        partial.message_seen = 0;
        partial_messages.push_back(partial);
        partial_beats.push_back(partial);
        partials_sent++;
      end
      write_count++;
    endfunction

    function void record_request(message_t message);
      SectorHistory entry;
      request_record_t request;
      request.message = message;
      request.version_low = 0;
      request.version_high = 0;
      if (message.opcode == OP_READ) begin
        entry = history(message.address);
        request.version_low = entry.completed_version;
        request.version_high = entry.data.size() - 1;
        reads_sent++;
      end
      requests.push_back(request);
    endfunction

    // Store completions come back in merge order
    function void complete_store(logic [11:0] tag);
      store_record_t store;
      SectorHistory entry;
      if (stores.size() == 0) begin
        fail($sformatf("completion of tag %03h with no store outstanding", tag));
        return;
      end
      store = stores.pop_front();
      if (store.tag != tag) begin
        fail($sformatf("completion of tag %03h, expected %03h", tag, store.tag));
        return;
      end
      entry = history(store.address);
      if (store.version > entry.completed_version) entry.completed_version = store.version;
      stores_completed++;
      stores_since_reset++;
    endfunction

    function void core_reset();
      reset_write_index = write_count;
      stores.delete();
      stores_since_reset = 0;
      lines_since_reset = 0;
    endfunction

    // Take flash as the new base once the east side has dropped the old transfers
    function void rebase();
      SectorHistory entry;
      if (write_count != reset_write_index) fail("writes were recorded between a core reset and its RESET message");
      foreach (sectors[address]) begin
        entry = sectors[address];
        entry.data.delete();
        entry.write_index.delete();
        entry.data.push_back(flash_read(address));
        entry.write_index.push_back(-1);
        entry.flash_version = 0;
        entry.completed_version = 0;
      end
      partial_messages.delete();
      partial_beats.delete();
      requests.delete();
      read_data_pending.delete();
    endfunction

    function int find_version(SectorHistory entry, logic [511:0] data, int low, int high);
      for (int v = low; v <= high && v < entry.data.size(); v++) begin
        if (entry.data[v] == data) return v;
      end
      return -1;
    endfunction

    // READ and OTHER messages leave in link order
    function void check_request(logic [127:0] beat);
      request_record_t request;
      logic [3:0] kind;
      logic hit;
      logic dirty;
      logic present;
      SectorHistory entry;
      kind = beat[3:0];
      hit = beat[66];
      dirty = beat[69];
      present = beat[70];
      if (requests.size() == 0) begin
        fail($sformatf("unexpected %s message %032h", kind == REQ_READ ? "READ" : "OTHER", beat));
        return;
      end
      request = requests.pop_front();
      if (beat[15:4] != request.message.tag || beat[61:16] != request.message.address
          || beat[65:62] != request.message.opcode) begin
        fail($sformatf("request %032h does not match tag %03h address %012h opcode %0d in link order",
                       beat, request.message.tag, request.message.address, request.message.opcode));
        return;
      end
      if (kind != ((request.message.opcode == OP_READ) ? REQ_READ : REQ_OTHER))
        fail($sformatf("request kind %0d for opcode %0d", kind, request.message.opcode));
      if (beat[127:71] != 0) fail($sformatf("request %032h has nonzero bits 127:71", beat));
      if (!hit && (dirty || present)) fail($sformatf("request %032h is dirty or present without a hit", beat));
      if (dirty && !present) fail($sformatf("request %032h is dirty but not present", beat));
      if (kind != REQ_READ) begin
        others_done++;
        return;
      end
      reads_done++;
      if (dirty) begin
        read_data_pending.push_back(request);
        return;
      end
      entry = history(request.message.address);
      if (entry.flash_version < request.version_low)
        fail($sformatf("clean READ of %012h tag %03h finds flash at version %0d, a completed store made version %0d",
                       request.message.address, request.message.tag, entry.flash_version, request.version_low));
    endfunction

    function void check_read_data(logic [11:0] tag, logic [45:0] address, logic [511:0] data);
      request_record_t request;
      SectorHistory entry;
      int index;
      int version;
      int low_half;
      int high_half;
      index = -1;
      foreach (read_data_pending[i]) begin
        if (index < 0 && read_data_pending[i].message.tag == tag) index = i;
      end
      if (index < 0) begin
        fail($sformatf("READ data with tag %03h and no dirty READ message before it", tag));
        return;
      end
      request = read_data_pending[index];
      read_data_pending.delete(index);
      if (request.message.address != address) begin
        fail($sformatf("READ data tag %03h for %012h, message was for %012h", tag, address, request.message.address));
        return;
      end
      entry = history(address);
      version = find_version(entry, data, request.version_low, request.version_high);
      read_data_checked++;
      if (version >= 0) return;
      low_half = -1;
      high_half = -1;
      for (int v = 0; v < entry.data.size(); v++) begin
        if (entry.data[v][255:0] == data[255:0]) low_half = v;
        if (entry.data[v][511:256] == data[511:256]) high_half = v;
      end
      if (low_half >= 0 && high_half >= 0 && low_half != high_half)
        fail($sformatf("READ tag %03h of %012h returns half of version %0d and half of version %0d",
                       tag, address, low_half, high_half));
      else
        fail($sformatf("READ tag %03h of %012h returns data of versions %0d/%0d, allowed %0d to %0d",
                       tag, address, low_half, high_half, request.version_low, request.version_high));
    endfunction

    // One LINE stream must show one cut of the page's writes
    function void check_line(logic [39:0] page, logic [511:0] data[64]);
      SectorHistory entry;
      logic [45:0] address;
      int version;
      int included;
      int excluded;
      included = -2;
      excluded = 32'h7fffffff;
      for (int sector = 0; sector < 64; sector++) begin
        address = {page, sector[5:0]};
        entry = history(address);
        version = find_version(entry, data[sector], entry.flash_version, entry.data.size() - 1);
        if (version < 0) begin
          fail($sformatf("LINE page %010h sector %0d matches no version from %0d of %0d",
                         page, sector, entry.flash_version, entry.data.size()));
          continue;
        end
        if (entry.write_index[version] > included) included = entry.write_index[version];
        if (version + 1 < entry.data.size() && entry.write_index[version + 1] < excluded)
          excluded = entry.write_index[version + 1];
      end
      if (included >= excluded)
        fail($sformatf("LINE page %010h holds write %0d but not the earlier write %0d", page, included, excluded));
      for (int sector = 0; sector < 64; sector++) begin
        address = {page, sector[5:0]};
        entry = history(address);
        version = find_version(entry, data[sector], entry.flash_version, entry.data.size() - 1);
        if (version >= 0) entry.flash_version = version;
        flash[address] = data[sector];
      end
      lines_streamed++;
      lines_since_reset++;
    endfunction

    // Partial and poisoned writes
    function void check_write_message(logic [127:0] beat);
      partial_record_t partial;
      logic [3:0] kind;
      kind = beat[3:0];
      if (partial_messages.size() == 0) begin
        fail($sformatf("unexpected WRITE/POISON message %032h", beat));
        return;
      end
      partial = partial_messages.pop_front();
      if (beat[15:4] != partial.message.tag || beat[61:16] != partial.message.address
          || beat[65:62] != partial.message.opcode)
        fail($sformatf("write message %032h does not match tag %03h address %012h in link order",
                       beat, partial.message.tag, partial.message.address));
      if (kind != ((partial.message.opcode == OP_POISONED) ? REQ_POISON : REQ_WRITE))
        fail($sformatf("write message kind %0d for opcode %0d", kind, partial.message.opcode));
      if (beat[127:71] != 0) fail($sformatf("write message %032h has nonzero bits 127:71", beat));
      if (!beat[66] && (beat[69] || beat[70])) fail($sformatf("write message %032h dirty or present without a hit", beat));
      foreach (partial_beats[i]) begin
        if (partial_beats[i].message.tag == partial.message.tag) begin
          partial_beats[i].message_dirty = beat[69];
          partial_beats[i].message_seen = 1;
        end
      end
    endfunction

    function void check_flush(logic [45:0] address, logic [511:0] data);
      SectorHistory entry;
      if (partial_beats.size() == 0 || partial_beats[0].message.address != address) begin
        fail($sformatf("FLUSH of %012h with no partial write of that sector next", address));
        return;
      end
      entry = history(address);
      if (data != entry.data[partial_beats[0].version_before])
        fail($sformatf("FLUSH of %012h is not the data of the stores before the partial write", address));
      if (partial_beats[0].flushed) fail($sformatf("second FLUSH of %012h for one partial write", address));
      partial_beats[0].flushed = 1;
      flash[address] = data;
      entry.flash_version = partial_beats[0].version_before;
    endfunction

    function void check_write_data(logic [45:0] address, logic [11:0] tag, logic [511:0] data,
                                   logic [63:0] strobes, logic poison);
      partial_record_t partial;
      SectorHistory entry;
      logic [63:0] enables;
      if (partial_beats.size() == 0) begin
        fail($sformatf("WRITE beats of %012h with no partial write outstanding", address));
        return;
      end
      partial = partial_beats.pop_front();
      enables = (partial.message.opcode == OP_POISONED) ? '1 : partial.message.enables;
      if (address != partial.message.address || tag != partial.message.tag)
        fail($sformatf("WRITE beats %012h tag %03h, expected %012h tag %03h in link order",
                       address, tag, partial.message.address, partial.message.tag));
      if (strobes != enables) fail($sformatf("WRITE strobes %016h, expected %016h", strobes, enables));
      if (poison != (partial.message.opcode == OP_POISONED)) fail($sformatf("WRITE tag %03h poison mark %0d", tag, poison));
      if (merge_bytes('0, data, enables) != merge_bytes('0, partial.message.data, enables))
        fail($sformatf("WRITE data of tag %03h differs from the write", tag));
      if (partial.message_seen && partial.message_dirty != partial.flushed)
        fail($sformatf("WRITE tag %03h reports dirty %0d but its sector was%s flushed",
                       tag, partial.message_dirty, partial.flushed ? "" : " not"));
      entry = history(address);
      if (entry.flash_version != partial.version_before)
        fail($sformatf("WRITE of %012h lands on flash version %0d, the stores before it made version %0d",
                       address, entry.flash_version, partial.version_before));
      flash[address] = merge_bytes(flash_read(address), data, strobes);
      if (flash[address] != entry.data[partial.version_after])
        fail($sformatf("flash sector %012h after WRITE differs from the reference", address));
      entry.flash_version = partial.version_after;
      partials_done++;
    endfunction

    // Everything delivered, and flash holds the last version of every sector
    function void check_final();
      SectorHistory entry;
      int mismatches;
      mismatches = 0;
      foreach (sectors[address]) begin
        entry = sectors[address];
        if (flash_read(address) != entry.data[entry.data.size() - 1]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("flash sector %012h holds version %0d of %0d after the flush",
                           address, entry.flash_version, entry.data.size() - 1));
        end
      end
      if (mismatches > 8) fail($sformatf("%0d flash sectors differ in all", mismatches));
      if (stores.size() != 0) fail($sformatf("%0d stores never completed, first tag %03h", stores.size(), stores[0].tag));
      if (partial_beats.size() != 0) fail($sformatf("%0d partial writes never reached flash", partial_beats.size()));
      if (partial_messages.size() != 0) fail($sformatf("%0d WRITE/POISON messages missing", partial_messages.size()));
      if (requests.size() != 0) fail($sformatf("%0d READ/OTHER messages missing", requests.size()));
      if (read_data_pending.size() != 0) fail($sformatf("%0d dirty READs without data", read_data_pending.size()));
    endfunction
  endclass

  ReferenceModel model = new();

endpackage
