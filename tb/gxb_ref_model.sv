// Gather crossbar reference model

package gxb_ref_pkg;

  localparam int ENGINES = 8;
  localparam int TAGS = 16;
  localparam int BANKS = 16;
  localparam int RING_SLOTS = 1024;
  localparam int RING_BYTES = 65536;
  localparam int DESCRIPTORS = 256;
  localparam int MAX_BEATS = 144;
  localparam int MAX_LENGTH = 9216;
  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    int base;
    int length;
    int stamp;
    int port;
    bit truncated;
  } descriptor_t;

  typedef struct packed {
    int index;
    int length;
    int port;
    int stamp;
    longint close_edge;
  } notice_t;

  typedef struct packed {
    bit error;
    bit [31:0] data;
  } result_t;

  typedef struct packed {
    bit [511:0] data;
    bit sop;
    bit eop;
    bit [5:0] bytes;
    bit [23:0] stamp;
    bit [7:0] port;
  } beat_t;

  // One slice access of a load: the word and bank that one half reads
  typedef struct packed {
    int engine;
    int tag;
    int word;
    int bank;
  } half_t;

  class gxb_ref_model;

    // ring image and descriptor table
    byte unsigned ring [RING_BYTES];
    descriptor_t table_entry [DESCRIPTORS];
    notice_t notices [$];

    // writer state, descriptor indices carry a wrap bit
    int write_slot;
    int used_slots;
    int desc_next;
    int stored;
    int rel_index;
    bit open;
    int open_base;
    int open_beats;
    int open_stamp;
    int open_port;

    // engine bindings
    bit bound [ENGINES];
    int bound_base [ENGINES];
    int bound_length [ENGINES];
    int bound_index [ENGINES];

    // registers and counters
    bit [1:0] ctrl_value;
    bit [8:0] release_value;
    longint violations;
    longint conflicts_low;
    longint conflicts_high;
    bit conflicts_uncertain;

    // statistics since the last core reset
    longint beats_accepted;
    longint beats_written;
    longint packets_closed;

    function new();
      foreach (ring[i]) ring[i] = 0;
      foreach (table_entry[i]) table_entry[i] = '0;
      apb_reset();
      core_reset();
    endfunction

    // Clear everything that the core reset clears; the ring bytes stay as the SRAMs are not reset
    function void core_reset();
      write_slot = 0;
      used_slots = 0;
      desc_next = 0;
      stored = 0;
      rel_index = 0;
      open = 0;
      open_beats = 0;
      notices.delete();
      foreach (bound[e]) bound[e] = 0;
      violations = 0;
      clear_conflicts();
      beats_accepted = 0;
      beats_written = 0;
      packets_closed = 0;
    endfunction

    function void apb_reset();
      ctrl_value = 2'b11;
      release_value = 0;
    endfunction

    function void clear_conflicts();
      conflicts_low = 0;
      conflicts_high = 0;
      conflicts_uncertain = 0;
    endfunction

    // descriptor accounting
    function int in_use();
      return (desc_next - rel_index) & 511;
    endfunction

    function int stored_in_use();
      return (stored - rel_index) & 511;
    endfunction

    function bit descriptor_in_use(int index);
      return ((index - rel_index) & 255) < stored_in_use();
    endfunction

    // Map an 8-bit descriptor index that is in use to its serial number with wrap bit
    function int serial_of(int index);
      return (rel_index + ((index - rel_index) & 255)) & 511;
    endfunction

    function bit beat_written(bit sop);
      return sop || (open && open_beats < MAX_BEATS);
    endfunction

    // The writer's ready depends on its state only: a free next slot, and a free descriptor when no packet is open
    function bit ready(bit ing_enable);
      if (used_slots >= RING_SLOTS)
        return 0;
      if (!open && (in_use() >= DESCRIPTORS || !ing_enable))
        return 0;
      return 1;
    endfunction

    function void close_packet(int length, bit truncated, longint edge_index);
      descriptor_t entry;
      notice_t notice;
      entry.base = open_base;
      entry.length = length;
      entry.stamp = open_stamp;
      entry.port = open_port;
      entry.truncated = truncated;
      table_entry[desc_next & 255] = entry;
      notice.index = desc_next & 255;
      notice.length = length;
      notice.port = open_port;
      notice.stamp = open_stamp;
      notice.close_edge = edge_index;
      notices.push_back(notice);
      desc_next = (desc_next + 1) & 511;
      packets_closed++;
      open = 0;
    endfunction

    // Apply one accepted beat; returns 1 when the beat is written to the ring
    function bit accept_beat(beat_t beat, bit ing_enable, longint edge_index);
      bit written;
      written = 0;
      beats_accepted++;
      if (beat.sop && open)
        close_packet(64 * (open_beats < MAX_BEATS ? open_beats : MAX_BEATS), 1, edge_index);
      if (beat.sop && in_use() < DESCRIPTORS && ing_enable) begin
        open = 1;
        open_base = write_slot;
        open_beats = 0;
        open_stamp = beat.stamp;
        open_port = beat.port;
      end
      if (!open)
        return 0;
      if (open_beats < MAX_BEATS) begin
        for (int i = 0; i < 64; i++)
          ring[write_slot * 64 + i] = beat.data[8*i +: 8];
        write_slot = (write_slot + 1) % RING_SLOTS;
        used_slots++;
        beats_written++;
        written = 1;
      end
      open_beats++;
      if (beat.eop) begin
        if (open_beats > MAX_BEATS)
          close_packet(MAX_LENGTH, 1, edge_index);
        else
          close_packet(64 * (open_beats - 1) + (beat.bytes == 0 ? 64 : int'(beat.bytes)), 0, edge_index);
      end
      return written;
    endfunction

    // release
    function bit release_in_range(int index);
      return ((index - rel_index) & 511) <= stored_in_use();
    endfunction

    // A release to the current index changes nothing, even on a full ring
    function void apply_release(int index);
      if (index == rel_index)
        return;
      rel_index = index;
      if (index == desc_next)
        used_slots = open ? (open_beats < MAX_BEATS ? open_beats : MAX_BEATS) : 0;
      else
        used_slots = (write_slot - table_entry[index & 255].base + RING_SLOTS) % RING_SLOTS;
    endfunction

    // binds
    function result_t bind_descriptor(int engine, int index);
      result_t result;
      if (descriptor_in_use(index)) begin
        bound[engine] = 1;
        bound_base[engine] = table_entry[index & 255].base;
        bound_length[engine] = table_entry[index & 255].length;
        bound_index[engine] = serial_of(index);
        result.error = 0;
        result.data = 32'(table_entry[index & 255].length);
      end else begin
        bound[engine] = 0;
        result.error = 1;
        result.data = 0;
      end
      return result;
    endfunction

    // loads
    function bit load_valid(int engine, int offset, int size);
      return size != 3 && bound[engine] && offset + (1 << size) <= bound_length[engine];
    endfunction

    function int load_address(int engine, int offset);
      return (bound_base[engine] * 64 + offset) & (RING_BYTES - 1);
    endfunction

    function bit [31:0] read_bytes(int address, int count);
      bit [31:0] data;
      data = 0;
      for (int i = 0; i < count; i++)
        data[8*(count-1-i) +: 8] = ring[(address + i) & (RING_BYTES - 1)];
      return data;
    endfunction

    function result_t load(int engine, int offset, int size);
      result_t result;
      result.error = 1;
      result.data = 0;
      if (!load_valid(engine, offset, size)) begin
        if (ctrl_value[1])
          violations++;
        return result;
      end
      result.error = 0;
      result.data = read_bytes(load_address(engine, offset), 1 << size);
      return result;
    endfunction

    // Number of slice halves of a valid load, and their words
    function int halves(int engine, int offset, int size, output int word0, output int word1);
      int address;
      address = load_address(engine, offset);
      word0 = address >> 3;
      word1 = (word0 + 1) & 8191;
      return ((address & 7) + (1 << size) > 8) ? 2 : 1;
    endfunction

  endclass

endpackage
