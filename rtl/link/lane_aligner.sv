// Lane aligner
module lane_aligner #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] head_valid,
  input  logic [LANES-1:0] head_os,
  input  logic [LANES-1:0] head_os_start,
  input  logic [LANES-1:0] head_skp_end,
  input  logic [LANES-1:0] head_sds,
  input  logic [LANES-1:0] available,
  input  logic [LANES-1:0][5:0] level,
  input  logic [LANES-1:0] lock,
  input  logic [LANES-1:0] rx_reset,

  output logic [LANES-1:0] consume,
  output logic [LANES-1:0] pop_allowed,
  output logic             take_data,
  output logic             first_data,
  output logic             first_sds,
  output logic             first_locked,
  output logic             align_change,
  output logic             align_error,
  output logic             deskew_flush
);

  // A lane waits at its SKP_END word for at most this many cycles. It covers
  // 6 words of skew and the level margin below.
  localparam int WAIT_LIMIT = 16;

  // A hunt starts only when no SKP_END word has been dropped for this many
  // cycles, which covers the skew and the level margin below.
  localparam int QUIET_LIMIT = 10;

  logic             aligned;
  logic             aligned_next;
  logic             in_step;
  logic             skipping;
  logic             settled;
  logic [4:0]       wait_count;
  logic [4:0]       sds_count;
  logic             locked;
  logic             hunting;
  logic [LANES-1:0] end_heads;
  logic [LANES-1:0] skp_heads;
  logic [LANES-1:0] sds_heads;
  logic             sds_meet;
  logic             sds_align;
  logic             sds_expired;
  logic             any_end;
  logic             all_end;
  logic             agree;
  logic             mismatch;
  logic             timeout;
  logic             expired;
  logic             abandoned;
  logic             quiet;
  logic             misaligned;
  logic             take;
  logic [LANES-1:0][15:0] above;
  logic [15:0]            highest;
  logic [15:0]            highest_next;
  logic [LANES-1:0]       level_close;

  // Classify the heads
  assign locked = &lock & ~|rx_reset;
  assign hunting = locked & settled;
  assign end_heads = head_valid & head_skp_end;
  assign skp_heads = head_valid & head_os & ~head_skp_end & ~head_sds;
  assign sds_heads = head_valid & head_sds;
  assign any_end = |end_heads;
  assign all_end = &end_heads;
  assign agree = (head_os == {LANES{head_os[0]}})
               & (head_os_start == {LANES{head_os_start[0]}})
               & (head_skp_end == {LANES{head_skp_end[0]}})
               & (head_sds == {LANES{head_sds[0]}});
  assign mismatch = |(head_valid & ~head_skp_end & ~skp_heads);
  assign timeout = wait_count == 5'(WAIT_LIMIT);
  assign expired = hunting & any_end & timeout & ~sds_meet;
  assign abandoned = ~locked & ((settled & (wait_count != '0)) | (sds_count != '0));
  assign quiet = wait_count >= 5'(QUIET_LIMIT);

  // Meet at an SDS
  // Lanes that are not aligned wait at an SDS, whether they settle or hunt,
  // because no other block repeats it within the lane skew. SKP ordered sets
  // closer together than the skew can hold off settling for good or align the
  // lanes on different sets. Aligned lanes that disagree at an SDS report it
  // and realign there too.
  assign sds_meet = locked & (|sds_heads)
                  & (~aligned | (in_step & (&head_valid) & ~(&sds_heads)));
  assign sds_align = sds_meet & (&sds_heads);
  assign sds_expired = sds_meet & ~(&sds_heads) & (sds_count == 5'(WAIT_LIMIT));

  // Compare the FIFO levels
  // Each level becomes a thermometer code in steps of two words, so the
  // fullest FIFO is found with an OR. A lane is close when the fullest is at
  // most one step above it.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_level
    for (genvar step = 0; step < 16; step++) begin : g_step
      assign above[lane][step] = level[lane][5:1] > 5'(step);
    end

    assign level_close[lane] = ~|(highest & ~{above[lane][14:0], 1'b1});
  end

  always_comb begin
    highest_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      highest_next = highest_next | above[lane];
    end
  end

  // Choose the words to take or drop
  // Until the levels have settled every word is dropped, so that no lane
  // waits at an ordered set that another lane has already passed. Lanes that
  // were aligned stay in step after they disagree and pass that ordered set
  // without a wait, because every wait cycle adds a word to each waiting FIFO
  // that only gearbox bubbles drain.
  always_comb begin
    consume = '0;
    take = 1'b0;
    misaligned = 1'b0;
    aligned_next = aligned;
    if (sds_align) begin
      consume = '1;
      aligned_next = 1'b1;
    end else if (sds_expired) begin
      consume = head_valid;
      aligned_next = 1'b0;
    end else if (sds_meet) begin
      consume = head_valid & ~head_sds;
      misaligned = aligned;
    end else if (!hunting) begin
      consume = head_valid;
      aligned_next = 1'b0;
    end else if (all_end) begin
      consume = '1;
      aligned_next = 1'b1;
    end else if (any_end && timeout) begin
      consume = head_valid;
      misaligned = aligned;
      aligned_next = 1'b0;
    end else if (any_end && (skipping || (aligned && mismatch))) begin
      consume = {LANES{&head_valid}};
      misaligned = aligned;
    end else if (any_end) begin
      consume = head_valid & ~head_skp_end;
    end else if (!in_step) begin
      consume = head_valid;
    end else if (&head_valid) begin
      consume = '1;
      take = aligned & agree;
      misaligned = aligned & ~agree;
    end
    if (misaligned) begin
      aligned_next = 1'b0;
    end
  end

  assign take_data = take & ~head_os[0];
  assign align_change = aligned ^ aligned_next;

  // Report what lane 0 consumes, aligned or not, for the flit framing
  assign first_data = consume[0] & ~head_os[0];
  assign first_sds = consume[0] & head_sds[0];
  assign first_locked = lock[0] & ~rx_reset[0];

  // Choose the lanes to pop
  // Lanes in step are popped together. Otherwise a lane that is not close to
  // the fullest FIFO is held until it catches up, so that the heads differ by
  // little more than the lane skew when the next SKP ordered set arrives. A
  // lane that recovers from a reset would otherwise run ahead of the others.
  // The margin of one step covers the lag of the level registers.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sds_meet) begin
        pop_allowed[lane] = 1'b1;
      end else if (hunting && in_step) begin
        pop_allowed[lane] = &available;
      end else if (hunting && any_end) begin
        pop_allowed[lane] = 1'b1;
      end else begin
        pop_allowed[lane] = level_close[lane];
      end
    end
  end

  // Track alignment
  // A timeout at an ordered set means that the lanes met at different ones,
  // so the levels are settled again before the next hunt. The hunt starts
  // after a quiet spell with the levels close, so that a lagging lane cannot
  // stop at an SKP_END word that a leading lane has dropped. The spell counts
  // only cycles in which every lane is locked and has a word at its head,
  // because a lane's first words reach the head well after its lock. It
  // cannot end in a cycle that drops a SKP_END word.
  // The timeout also flushes every deskew FIFO and lane queue. The waiting
  // lanes are up to 16 words fuller by then, and settling would raise the
  // others to them, with only gearbox bubbles to drain them again. After the
  // flush the heads differ by the lane skew alone, and the flit assembler
  // takes lane 0's framing from the FIFO tail. A hunt that ends during a
  // wait because a lane loses lock or enters reset flushes for the same
  // reason. While settled is still set in that cycle, a nonzero wait count
  // can only be a wait, since the count is cleared when the hunt starts.
  // A timeout is an alignment error even before alignment is gained. Without
  // it a hunt that keeps failing leaves the link silent, and only a report
  // makes the remote retrain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      in_step <= 1'b0;
      skipping <= 1'b0;
      settled <= 1'b0;
      highest <= '0;
      wait_count <= '0;
      sds_count <= '0;
      align_error <= 1'b0;
      deskew_flush <= 1'b0;
    end else begin
      aligned <= aligned_next;
      in_step <= (hunting | sds_align) & (in_step | aligned_next);
      highest <= highest_next;
      align_error <= misaligned | expired | sds_expired;
      deskew_flush <= expired | abandoned | sds_expired;

      // Skip SKP_END words until the lanes pass a data word together
      if (!hunting || aligned_next) begin
        skipping <= 1'b0;
      end else if (misaligned) begin
        skipping <= 1'b1;
      end else if (&consume && !(|head_os)) begin
        skipping <= 1'b0;
      end
      if (!locked || expired || sds_expired) begin
        settled <= 1'b0;
      end else if (sds_align) begin
        settled <= 1'b1;
      end else if (!settled) begin
        settled <= &level_close & quiet & ~any_end;
      end
      if (sds_meet && !sds_align && !sds_expired) begin
        sds_count <= sds_count + 5'd1;
      end else begin
        sds_count <= '0;
      end
      if (hunting) begin
        if (any_end && !all_end && !timeout && !sds_meet) begin
          wait_count <= wait_count + 5'd1;
        end else begin
          wait_count <= '0;
        end
      end else if (!locked || any_end || !(&level_close) || quiet) begin
        wait_count <= '0;
      end else if (&head_valid) begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

endmodule
