// ============================================================================
// ats_traffic.sv : ATS traffic mix for the testbench
// ============================================================================

package ats_traffic_pkg;
  import ats_pkg::*;
  import ats_ref_pkg::*;

  typedef enum int {P_FREE, P_ASKED, P_MAPPED, P_INVALIDATING, P_STALE} page_state_t;

  typedef struct {
    logic [31:0] tpage;
    logic [35:0] upage;
    bit          write;
    page_state_t state;
    logic [9:0]  tag;
    longint      when;
  } page_t;

  typedef struct {
    logic [9:0]  tag;
    logic [15:0] requester;
    longint      when;
    bit          split;
  } read_t;

  // --------------------------------------------------------------------------
  // Seeded generator
  // --------------------------------------------------------------------------
  // A 64-bit xorshift, seeded through splitmix64, so that every simulator
  // draws the same traffic for a seed. Each user takes its own stream, which
  // keeps draws made at one edge by two processes out of each other's way.
  localparam int TRAFFIC_STREAM = 1;
  localparam int READY_STREAM   = 2;

  class bench_random;
    logic [63:0] state;

    function new(int seed, int stream);
      logic [63:0] mixed;
      mixed = {32'(stream), 32'(seed)} + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      state = (mixed == '0) ? 64'h1 : mixed;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform over [low, high], in either order, as $urandom_range takes them
    function int unsigned range(int unsigned high, int unsigned low = 0);
      logic [63:0] span;
      if (low > high) begin
        int unsigned swap;
        swap = low;
        low  = high;
        high = swap;
      end
      span = 64'(high) - 64'(low) + 64'd1;
      return low + int'(next64() % span);
    endfunction
  endclass

  class ats_traffic;
    ats_ref_model model;

    // mix, in percent of the device slots
    int load;
    int translation_percent;
    int read_percent;
    int write_percent;
    int page_request_percent;
    int violation_gap;
    int invalidation_gap;
    longint last_invalidation;

    page_t  pages [$];
    int     next_page;
    int     asked [$];
    int     stale [$];
    read_t  reads [$];
    logic [9:0] next_read_tag;
    longint last_fill;
    longint next_violation;
    longint next_invalidation;
    int     inv_page;
    longint inv_due;
    logic [4:0] next_itag;
    logic [4:0] inv_itag;
    bit     inv_open;
    int     prg_index;
    int     config_sequence;
    longint next_config;

    bench_random generator;

    function new(ats_ref_model model);
      this.model = model;
      generator            = new(1, TRAFFIC_STREAM);
      load                 = 100;
      translation_percent  = 15;
      read_percent         = 35;
      write_percent        = 20;
      page_request_percent = 4;
      violation_gap        = 14;
      invalidation_gap     = 900;
      last_invalidation    = 64'h7FFF_FFFF_FFFF_FFFF;
      next_page            = 0;
      next_read_tag        = 10'h200;
      last_fill            = -100;
      next_violation       = 40;
      next_invalidation    = 400;
      next_itag            = '0;
      inv_open             = 1'b0;
      inv_page             = 0;
      inv_due              = 0;
      inv_itag             = '0;
      prg_index            = 0;
      config_sequence      = 0;
      next_config          = 300;
    endfunction

    function void seed(int value);
      generator = new(value, TRAFFIC_STREAM);
    endfunction

    // After a core reset the tracer knows nothing, and neither does the mix.
    function void restart();
      foreach (pages[i]) pages[i].state = P_FREE;
      next_page = 0;
      asked.delete();
      stale.delete();
      reads.delete();
      inv_open = 1'b0;
    endfunction

    // Pages are spread over the sets, at most four to a set, so that the
    // workload never evicts.
    function void make_pages(int count);
      pages.delete();
      stale.delete();
      for (int i = 0; i < count; i++) begin
        page_t page;
        int    set;
        int    way;
        set = (i * 37) % 128;
        way = (i / 128) % 4;
        page.tpage = page_in_set({11'h2A5 + 11'(way), 7'(set), 7'(i % 128)}, 7'(set), model.hash_seed);
        page.upage = 36'h0_4000_0000 + 36'(i) * 36'd5;
        page.write = (generator.range(3) != 0);
        page.state = P_FREE;
        page.tag   = '0;
        page.when  = 0;
        pages.push_back(page);
      end
    endfunction

    function int free_request_tag(logic [3:0] banks_used);
      for (int tries = 0; tries < 16; tries++) begin
        logic [9:0] tag;
        tag = 10'(generator.range(255));
        if (!banks_used[tag[1:0]] && !model.tag_outstanding(tag) && !tag_asked(tag))
          return tag;
      end
      return -1;
    endfunction

    function bit tag_asked(logic [9:0] tag);
      foreach (asked[i])
        if (pages[asked[i]].tag == tag) return 1'b1;
      return 1'b0;
    endfunction

    function int settled_page(longint cycle, bit want_write);
      for (int tries = 0; tries < 8; tries++) begin
        int i;
        if (next_page == 0) return -1;
        i = generator.range(next_page - 1);
        if ((pages[i].state == P_MAPPED || pages[i].state == P_INVALIDATING) &&
            cycle > pages[i].when + FILL_SETTLE + 8 && (!want_write || pages[i].write) &&
            !(pages[i].state == P_INVALIDATING && cycle + 48 > inv_due))
          return i;
      end
      return -1;
    endfunction

    // The draws go one to a statement, because the order in which a call's
    // arguments are evaluated differs between simulators.
    function header_t other_d2h();
      bit          is_write;
      logic [9:0]  tag;
      logic [51:0] page;
      is_write = 1'(generator.range(1));
      tag      = 10'(generator.range(511));
      page     = 52'h1_0000 + 52'(generator.range(65535));
      return hdr_untranslated(is_write, tag, page);
    endfunction

    function header_t other_h2d();
      bit          is_write;
      logic [9:0]  tag;
      logic [51:0] page;
      is_write = 1'(generator.range(1));
      tag      = 10'(generator.range(255));
      page     = 52'hF_0000 + 52'(generator.range(4095));
      return hdr_untranslated(is_write, tag, page, 16'h0000);
    endfunction

    // ------------------------------------------------------------------------
    // A header that must give a violation, at most one every violation_gap
    // ------------------------------------------------------------------------
    function bit violation(longint cycle, ref logic [3:0] banks, output header_t header);
      int i;
      if (cycle < next_violation)
        return 1'b0;
      next_violation = cycle + violation_gap + generator.range(violation_gap);
      case (generator.range(5))
        0: begin
          if (next_page >= pages.size()) return 1'b0;
          i = generator.range(pages.size() - 1, next_page);
          header = hdr_translated(1'b0, next_read(), {20'd0, pages[i].tpage});
        end
        1: begin
          if (stale.size() == 0) return 1'b0;
          i = stale[generator.range(stale.size() - 1)];
          header = hdr_translated(1'(generator.range(1)), next_read(), {20'd0, pages[i].tpage});
        end
        4: begin
          if (asked.size() == 0) return 1'b0;
          i = asked[generator.range(asked.size() - 1)];
          if (banks[pages[i].tag[1:0]]) return 1'b0;
          banks[pages[i].tag[1:0]] = 1'b1;
          header = hdr_trans_req(pages[i].tag, pages[i].upage + 36'h100);
        end
        5: begin
          header = hdr_trans_req(10'(generator.range(255)), 36'h0);
          header.tlp[120] = 1'b1;
        end
        2: begin
          i = settled_page(cycle, 1'b0);
          if (i < 0 || pages[i].write) return 1'b0;
          header = hdr_translated(1'b1, 10'd0, {20'd0, pages[i].tpage});
        end
        default: begin
          header = other_d2h();
          header.meta[M_BAD] = 1'b1;
        end
      endcase
      return 1'b1;
    endfunction

    function logic [9:0] next_read();
      logic [9:0] tag;
      tag = next_read_tag;
      next_read_tag = (next_read_tag == 10'h3FF) ? 10'h200 : next_read_tag + 10'd1;
      return tag;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle of traffic
    // ------------------------------------------------------------------------
    function void cycle_headers(longint cycle, ref header_t slot_header [SLOTS], ref logic [5:0] used);
      logic [3:0] banks;
      bit         inv_cpl_placed;
      bit         config_placed;
      banks          = '0;
      inv_cpl_placed = 1'b0;
      config_placed  = 1'b0;

      for (int k = 0; k < D2H_SLOTS; k++) begin
        header_t header;
        int      pick;
        int      i;
        bit      placed;
        if (generator.range(99) >= load)
          continue;
        placed = 1'b0;
        pick   = generator.range(99);

        if (inv_open && cycle >= inv_due && !inv_cpl_placed) begin
          header = hdr_inv_cpl(32'd1 << inv_itag);
          inv_open = 1'b0;
          pages[inv_page].state = P_STALE;
          stale.push_back(inv_page);
          inv_cpl_placed = 1'b1;
          placed = 1'b1;
        end else if (!config_placed && cycle >= next_config) begin
          header = hdr_config(R_CONTROL, 1'b0, 8'(config_sequence));
          config_sequence++;
          next_config = cycle + 400 + generator.range(200);
          config_placed = 1'b1;
          placed = 1'b1;
        end else if (violation(cycle, banks, header)) begin
          placed = 1'b1;
        end else if (pick < translation_percent) begin
          int tag;
          if (next_page < pages.size() && asked.size() < 12) begin
            tag = free_request_tag(banks);
            if (tag >= 0) begin
              banks[tag[1:0]] = 1'b1;
              pages[next_page].tag   = 10'(tag);
              pages[next_page].state = P_ASKED;
              pages[next_page].when  = cycle;
              asked.push_back(next_page);
              header = hdr_trans_req(10'(tag), pages[next_page].upage, 1'b0, '0, !pages[next_page].write);
              next_page++;
              placed = 1'b1;
            end
          end
        end else if (pick < translation_percent + read_percent) begin
          i = settled_page(cycle, 1'b0);
          if (i >= 0 && reads.size() < 14) begin
            read_t read;
            read.tag       = next_read();
            read.requester = DEVICE_ID | 16'(generator.range(3));
            read.when      = cycle;
            read.split     = (generator.range(3) == 0);
            reads.push_back(read);
            header = hdr_translated(1'b0, read.tag, {20'd0, pages[i].tpage}, read.requester);
            placed = 1'b1;
          end
        end else if (pick < translation_percent + read_percent + write_percent) begin
          i = settled_page(cycle, 1'b1);
          if (i >= 0) begin
            header = hdr_translated(1'b1, 10'd0, {20'd0, pages[i].tpage});
            placed = 1'b1;
          end
        end else if (pick < translation_percent + read_percent + write_percent + page_request_percent) begin
          header = hdr_page_req(9'(prg_index), 36'h0_5000_0000 + 36'(prg_index));
          placed = 1'b1;
        end
        if (!placed)
          header = other_d2h();
        slot_header[k] = header;
        used[k] = 1'b1;
      end

      for (int k = D2H_SLOTS; k < SLOTS; k++) begin
        header_t header;
        bit      placed;
        if (generator.range(99) >= load)
          continue;
        placed = 1'b0;

        if (!inv_open && cycle >= next_invalidation && cycle <= last_invalidation) begin
          int i;
          i = settled_page(cycle, 1'b0);
          if (i >= 0 && pages[i].state == P_MAPPED && !model.itag_outstanding(next_itag)) begin
            inv_page = i;
            inv_itag = next_itag;
            next_itag++;
            inv_open = 1'b1;
            inv_due  = cycle + MARK_BOUND + 20 + generator.range(40);
            pages[i].state = P_INVALIDATING;
            header = hdr_inv_req(inv_itag, pages[i].upage);
            next_invalidation = cycle + invalidation_gap;
            placed = 1'b1;
          end
        end
        if (!placed && asked.size() > 0 && cycle > pages[asked[0]].when + 12 &&
            cycle >= last_fill + FILL_SPACING + 2) begin
          int i;
          i = asked.pop_front();
          last_fill = cycle;
          placed = 1'b1;
          // now and then the host answers with an error status
          if (cycle >= next_violation && generator.range(3) == 0) begin
            next_violation = cycle + violation_gap;
            header = hdr_trans_cpl(pages[i].tag, pages[i].tpage, 1'b0, 1'b1, 1'b1, 3'd1);
            pages[i].state = P_FREE;
          end else begin
            header = hdr_trans_cpl(pages[i].tag, pages[i].tpage, 1'b0, 1'b1, pages[i].write);
            pages[i].state = P_MAPPED;
            pages[i].when  = cycle;
          end
        end
        if (!placed && reads.size() > 0 && cycle > reads[0].when + 6) begin
          if (reads[0].split) begin
            header = hdr_read_cpl(reads[0].tag, 12'd64, 10'd8, reads[0].requester);
            reads[0].split = 1'b0;
          end else begin
            read_t read;
            read = reads.pop_front();
            header = hdr_read_cpl(read.tag, 12'd32, 10'd8, read.requester);
          end
          placed = 1'b1;
        end
        if (!placed && generator.range(99) < 5) begin
          header = hdr_prg_resp(9'(prg_index));
          prg_index = (prg_index + 1) % 512;
          placed = 1'b1;
        end
        if (!placed)
          header = other_h2d();
        slot_header[k] = header;
        used[k] = 1'b1;
      end
    endfunction

  endclass

endpackage
