// Write-combining buffer core
module wcb_core (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic                   fill_kind,
  input  logic [3:0]             fill_line,
  input  logic [3:0]             fill_gen,
  input  logic [5:0]             fill_sector,
  input  logic                   fill_half,
  input  logic [255:0]           fill_data,

  output logic                   evict_valid,
  input  logic                   evict_ready,
  output logic [1:0]             evict_kind,
  output logic [39:0]            evict_page,
  output logic [6:0]             evict_beat,
  output logic [255:0]           evict_data,
  output logic [31:0]            evict_strb,
  output logic [11:0]            evict_tag,
  output logic                   evict_poison,
  output logic                   evict_last,

  input  logic                   sb_ready,
  output logic                   sb_head_read,
  input  logic [3:0]             sb_head_op,
  input  logic [11:0]            sb_head_tag,
  input  logic [45:0]            sb_head_addr,
  input  logic [63:0]            sb_head_be,
  output logic                   sb_data_read,
  output logic                   sb_data_half,
  input  logic [255:0]           sb_data,
  output logic                   sb_pop,

  output logic                   fillreq_valid,
  input  logic                   fillreq_ready,
  input  logic                   fill_accepted,
  output logic [127:0]           fillreq_data,
  output logic                   wthdr_valid,
  input  logic                   wthdr_ready,
  output logic [127:0]           wthdr_data,
  output logic                   east_reset_done,
  input  logic                   east_open,
  input  logic                   fetch_valid,
  input  logic [3:0]             fetch_line,
  input  logic [5:0]             fetch_sector,
  input  logic [11:0]            fetch_tag,
  input  logic [39:0]            fetch_page,
  output logic                   fetch_done,

  input  logic [1:0]             hold_valid,
  input  logic [1:0][3:0]        hold_line,
  input  logic [1:0][5:0]        hold_sector,
  input  logic [1:0]             hold_next_flit,
  input  logic                   verdict_valid,
  input  logic                   verdict_good,

  output logic [15:0]            ls_valid,
  output logic [15:0][37:0]      ls_tag,
  output logic [15:0][63:0]      ls_dirty,
  output logic [15:0][63:0]      ls_present,
  output logic [15:0]            ls_newer,

  output logic                   link_store_credit,
  output logic                   link_cpl_valid,
  output logic [11:0]            link_cpl_tag,

  input  logic                   cfg_flush,
  input  logic [15:0]            cfg_age_limit,
  input  logic [15:0]            cfg_idle_interval,
  output logic                   stat_flush_busy,
  output logic [4:0]             stat_lines_valid,
  output logic [31:0]            stat_evictions,
  output logic [31:0]            stat_stores
);

  // line state
  logic [15:0][1:0]     ls_state;
  logic [3:0][3:0][1:0] lru_rank;
  logic [15:0]          idle_due;
  logic [15:0]          age_due;
  logic                 store_update;
  logic [3:0]           store_line;
  logic                 store_alloc;
  logic [37:0]          store_tag;
  logic                 store_newer;
  logic [5:0]           store_sector;
  logic                 clear_valid;
  logic [3:0]           clear_line;
  logic [5:0]           clear_sector;
  logic                 fill_present;
  logic [63:0]          victim_present;
  logic [15:0]          full_dirty;
  logic                 lookup_dirty;
  logic                 fill_dirty;
  logic                 lookup_borrow;
  logic [3:0]           page_line;
  logic [39:0]          page;
  logic [3:0]           evict_page_line;
  logic [3:0]           fetch_page_line;
  logic                 page_busy;
  logic [3:0]           merge_lookup_line;
  logic [5:0]           merge_lookup_sector;
  logic                 fill_write_valid;
  logic [5:0]           fill_head_sector;
  logic                 evict_start;
  logic                 evict_fill;
  logic                 evict_stream;
  logic                 evict_free;
  logic [3:0]           evict_line;

  line_state u_line_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_update  (store_update),
    .store_line    (store_line),
    .store_alloc   (store_alloc),
    .store_tag     (store_tag),
    .store_newer   (store_newer),
    .store_sector  (store_sector),
    .clear_valid   (clear_valid),
    .clear_line    (clear_line),
    .clear_sector  (clear_sector),
    .fill_present  (fill_present),
    .fill_sector   (fill_head_sector),
    .evict_start   (evict_start),
    .evict_fill    (evict_fill),
    .evict_stream  (evict_stream),
    .evict_free    (evict_free),
    .evict_line    (evict_line),
    .start_line    (evict_page_line),
    .lookup_line   (merge_lookup_line),
    .lookup_sector (merge_lookup_sector),
    .lookup_dirty  (lookup_dirty),
    .fill_dirty    (fill_dirty),
    .page_line     (page_line),
    .page          (page),
    .age_limit     (cfg_age_limit),
    .idle_interval (cfg_idle_interval),
    .ls_valid      (ls_valid),
    .ls_state      (ls_state),
    .ls_tag        (ls_tag),
    .ls_dirty      (ls_dirty),
    .ls_present    (ls_present),
    .ls_newer      (ls_newer),
    .victim_present (victim_present),
    .full_dirty    (full_dirty),
    .lru_rank      (lru_rank),
    .idle_due      (idle_due),
    .age_due       (age_due)
  );

  // The eviction engine and the read fetch share one page lookup.
  assign page_line = page_busy ? evict_page_line : fetch_page_line;

  // read holds and fetches
  logic [15:0]      hold_entry_valid;
  logic [15:0][3:0] hold_entry_line;
  logic [15:0][5:0] hold_entry_sector;
  logic [15:0]      held_line;
  logic [15:0]      hold_arriving;
  logic             read_valid;
  logic [2:0]       read_bank;
  logic [7:0]       read_row;
  logic             read_grant;
  logic [39:0]      read_page;
  logic [6:0]       read_beat;
  logic [11:0]      read_tag;

  read_fetch u_read_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold_valid        (hold_valid),
    .hold_line         (hold_line),
    .hold_sector       (hold_sector),
    .hold_next_flit    (hold_next_flit),
    .verdict_valid     (verdict_valid),
    .verdict_good      (verdict_good),
    .fetch_valid       (fetch_valid),
    .fetch_set         (fetch_line[3:2]),
    .fetch_sector      (fetch_sector),
    .fetch_tag         (fetch_tag),
    .fetch_done        (fetch_done),
    .page_line         (fetch_page_line),
    .page              (page),
    .page_busy         (page_busy),
    .hold_entry_valid  (hold_entry_valid),
    .hold_entry_line   (hold_entry_line),
    .hold_entry_sector (hold_entry_sector),
    .held_line         (held_line),
    .hold_arriving     (hold_arriving),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_grant        (read_grant),
    .read_page         (read_page),
    .read_beat         (read_beat),
    .read_tag          (read_tag)
  );

  // merge pipeline
  logic        fill_urgent;
  logic [2:0]  fill_bank;
  logic        miss_valid;
  logic [1:0]  miss_set;
  logic        partial_busy;
  logic         write_load;
  logic [7:0]   write_select;
  logic [7:0]   write_free;
  logic [7:0]   write_row;
  logic        flush_valid;
  logic [2:0]  flush_bank;
  logic [7:0]  flush_row;
  logic        flush_grant;
  logic        wbeat_valid;
  logic        wbeat_grant;
  logic [5:0]  fw_sector;
  logic        fw_half;
  logic [31:0] wbeat_strb;
  logic [11:0] wbeat_tag;
  logic        wbeat_poison;
  logic        fw_accepted;
  logic        write_done;
  logic        fw_pending;
  logic [39:0] fw_page;

  merge_pipeline u_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sb_ready          (sb_ready),
    .sb_head_read      (sb_head_read),
    .sb_head_op        (sb_head_op),
    .sb_head_tag       (sb_head_tag),
    .sb_head_addr      (sb_head_addr),
    .sb_head_be        (sb_head_be),
    .sb_data_read      (sb_data_read),
    .sb_data_half      (sb_data_half),
    .sb_pop            (sb_pop),
    .ls_valid          (ls_valid),
    .ls_state          (ls_state),
    .ls_tag            (ls_tag),
    .lookup_borrow     (lookup_borrow),
    .lookup_line       (merge_lookup_line),
    .lookup_sector     (merge_lookup_sector),
    .lookup_dirty      (lookup_dirty),
    .fill_pending      (fill_write_valid),
    .store_update      (store_update),
    .store_line        (store_line),
    .store_alloc       (store_alloc),
    .store_tag         (store_tag),
    .store_newer       (store_newer),
    .store_sector      (store_sector),
    .clear_valid       (clear_valid),
    .clear_line        (clear_line),
    .clear_sector      (clear_sector),
    .hold_entry_valid  (hold_entry_valid),
    .hold_entry_line   (hold_entry_line),
    .hold_entry_sector (hold_entry_sector),
    .held_line         (held_line),
    .hold_arriving     (hold_arriving),
    .fill_urgent       (fill_urgent),
    .fill_bank         (fill_bank),
    .miss_valid        (miss_valid),
    .miss_set          (miss_set),
    .partial_busy      (partial_busy),
    .write_load        (write_load),
    .write_select      (write_select),
    .write_free        (write_free),
    .write_row         (write_row),
    .flush_valid       (flush_valid),
    .flush_bank        (flush_bank),
    .flush_row         (flush_row),
    .flush_grant       (flush_grant),
    .wbeat_valid       (wbeat_valid),
    .wbeat_grant       (wbeat_grant),
    .fw_sector         (fw_sector),
    .fw_half           (fw_half),
    .wbeat_strb        (wbeat_strb),
    .wbeat_tag         (wbeat_tag),
    .wbeat_poison      (wbeat_poison),
    .fw_accepted       (fw_accepted),
    .write_done        (write_done),
    .fw_pending        (fw_pending),
    .fw_page           (fw_page),
    .wthdr_valid       (wthdr_valid),
    .wthdr_ready       (wthdr_ready),
    .wthdr_data        (wthdr_data),
    .link_store_credit (link_store_credit),
    .link_cpl_valid    (link_cpl_valid),
    .link_cpl_tag      (link_cpl_tag),
    .stat_stores       (stat_stores)
  );

  // eviction engine
  logic        filling;
  logic [3:0]  victim;
  logic [3:0]  filling_gen;
  logic [3:0]  start_gen;
  logic        stream_valid;
  logic [2:0]  stream_bank;
  logic [7:0]  stream_row;
  logic        stream_grant;
  logic [39:0] victim_page;
  logic [6:0]  stream_beat;
  logic        line_done;

  eviction_engine u_eviction (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ls_valid         (ls_valid),
    .ls_state         (ls_state),
    .page_line        (evict_page_line),
    .page             (page),
    .page_busy        (page_busy),
    .full_dirty       (full_dirty),
    .victim_present   (victim_present),
    .lru_rank         (lru_rank),
    .idle_due         (idle_due),
    .age_due          (age_due),
    .miss_valid       (miss_valid),
    .miss_set         (miss_set),
    .partial_busy     (partial_busy),
    .cfg_flush        (cfg_flush),
    .fw_pending       (fw_pending),
    .fw_page          (fw_page),
    .held_line        (held_line),
    .hold_arriving    (hold_arriving),
    .east_open        (east_open),
    .mask_busy        (store_update | clear_valid),
    .lookup_borrow    (lookup_borrow),
    .evict_start      (evict_start),
    .evict_fill       (evict_fill),
    .evict_stream     (evict_stream),
    .evict_free       (evict_free),
    .evict_line       (evict_line),
    .filling          (filling),
    .victim           (victim),
    .filling_gen      (filling_gen),
    .start_gen        (start_gen),
    .fillreq_valid    (fillreq_valid),
    .fillreq_ready    (fillreq_ready),
    .fill_accepted    (fill_accepted),
    .fillreq_data     (fillreq_data),
    .fill_present     (fill_present),
    .fill_sector      (fill_head_sector),
    .stream_valid     (stream_valid),
    .stream_bank      (stream_bank),
    .stream_row       (stream_row),
    .stream_grant     (stream_grant),
    .victim_page      (victim_page),
    .stream_beat      (stream_beat),
    .line_done        (line_done),
    .stat_flush_busy  (stat_flush_busy),
    .stat_lines_valid (stat_lines_valid),
    .stat_evictions   (stat_evictions)
  );

  // fill beats
  logic         fill_write_enable;
  logic [7:0]   fill_bank_select;
  logic [7:0]   fill_row;
  logic [255:0] fill_write_data;
  logic         fill_grant;

  fill_receiver u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_kind         (fill_kind),
    .fill_line         (fill_line),
    .fill_gen          (fill_gen),
    .fill_sector       (fill_sector),
    .fill_half         (fill_half),
    .fill_data         (fill_data),
    .east_open         (east_open),
    .east_reset_done   (east_reset_done),
    .filling           (filling),
    .evict_start       (evict_start),
    .start_line        (evict_page_line),
    .start_gen         (start_gen),
    .victim            (victim),
    .filling_gen       (filling_gen),
    .fill_dirty        (fill_dirty),
    .fill_write_valid  (fill_write_valid),
    .fill_write_enable (fill_write_enable),
    .fill_bank         (fill_bank),
    .fill_bank_select  (fill_bank_select),
    .fill_row          (fill_row),
    .fill_head_sector  (fill_head_sector),
    .fill_write_data   (fill_write_data),
    .fill_grant        (fill_grant),
    .fill_present      (fill_present),
    .fill_urgent       (fill_urgent)
  );

  // banks
  logic          evict_room;
  logic [7:0]    bank_enable;
  logic [7:0]    bank_write;
  logic [7:0]    bank_store;
  logic [7:0][7:0] bank_address;
  logic [2:0]    evict_bank;
  logic [3:0][7:0] read_select;
  logic [255:0]  bank_read_data;

  bank_arbiter u_bank_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .east_open         (east_open),
    .lookup_borrow     (lookup_borrow),
    .evict_room        (evict_room),
    .write_select      (write_select),
    .write_row         (write_row),
    .fill_write_valid  (fill_write_valid),
    .fill_write_enable (fill_write_enable),
    .fill_bank_select  (fill_bank_select),
    .fill_row          (fill_row),
    .fill_grant        (fill_grant),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_grant        (read_grant),
    .flush_valid       (flush_valid),
    .flush_bank        (flush_bank),
    .flush_row         (flush_row),
    .flush_grant       (flush_grant),
    .wbeat_valid       (wbeat_valid),
    .wbeat_grant       (wbeat_grant),
    .stream_valid      (stream_valid),
    .stream_bank       (stream_bank),
    .stream_row        (stream_row),
    .stream_grant      (stream_grant),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_store        (bank_store),
    .bank_address      (bank_address),
    .evict_bank        (evict_bank)
  );

  bank_array u_banks (
    .clk          (clk),
    .scan_en      (scan_en),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .store_load   (write_load),
    .bank_store   (bank_store),
    .bank_free    (write_free),
    .bank_address (bank_address),
    .store_data   (sb_data),
    .fill_data    (fill_write_data),
    .read_select  (read_select),
    .read_data    (bank_read_data)
  );

  // eviction output
  evict_output u_evict_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_grant     (read_grant),
    .read_page      (read_page),
    .read_beat      (read_beat),
    .read_tag       (read_tag),
    .flush_grant    (flush_grant),
    .wbeat_grant    (wbeat_grant),
    .fw_page        (fw_page),
    .fw_sector      (fw_sector),
    .fw_half        (fw_half),
    .wbeat_strb     (wbeat_strb),
    .wbeat_tag      (wbeat_tag),
    .wbeat_poison   (wbeat_poison),
    .stream_grant   (stream_grant),
    .victim_page    (victim_page),
    .stream_beat    (stream_beat),
    .evict_bank     (evict_bank),
    .read_select    (read_select),
    .bank_read_data (bank_read_data),
    .sb_data        (sb_data),
    .evict_room     (evict_room),
    .fw_accepted    (fw_accepted),
    .write_done     (write_done),
    .line_done      (line_done),
    .evict_valid    (evict_valid),
    .evict_ready    (evict_ready),
    .evict_kind     (evict_kind),
    .evict_page     (evict_page),
    .evict_beat     (evict_beat),
    .evict_data     (evict_data),
    .evict_strb     (evict_strb),
    .evict_tag      (evict_tag),
    .evict_poison   (evict_poison),
    .evict_last     (evict_last)
  );

  // check that an accepted dirty READ names the page of its held line
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch_valid && fetch_page != {ls_tag[fetch_line], fetch_line[3:2]}));
    end
  end

endmodule
