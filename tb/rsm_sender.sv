package rsm_sender;

  import rsm_bench_pkg::*;

  // Sender side of every peer: messages within the message credits, packets slightly out of order, duplicates,
  // and packets held back until their timeout NACK on the peers named as stalling.
  class rsm_traffic_gen;

    rsm_random rng;

    bit [15:0] next_psn[256];
    bit [15:0] next_msn[256];
    bit [15:0] credited[256];       // head of the peer as the credits tell it
    bit        enabled[256];
    bit        stalls[256];
    desc_t     pending[256][$];
    desc_t     sent[256][$];
    desc_t     held[256][$];

    int        max_packets;
    int        min_chunks;
    int        max_chunks;
    int        dup_permille;
    bit        no_new;
    int        stall_permille;
    int        generated;
    int        duplicates;
    int        held_back;

    function new(longint seed);
      rng = new(seed);
      max_packets = 4;
      min_chunks = 1;
      max_chunks = 16;
      dup_permille = 30;
      stall_permille = 250;
      no_new = 0;
      for (int p = 0; p < 256; p++) begin
        restart(p, 16'h0, 16'h0);
        enabled[p] = 1;
        stalls[p] = 0;
      end
      generated = 0;
      duplicates = 0;
      held_back = 0;
    endfunction

    function void restart(int peer, bit [15:0] base, bit [15:0] head);
      next_psn[peer] = base;
      next_msn[peer] = head;
      credited[peer] = head;
      pending[peer].delete();
      sent[peer].delete();
      held[peer].delete();
    endfunction

    function void restart_all();
      for (int p = 0; p < 256; p++) begin
        restart(p, 16'h0, 16'h0);
      end
    endfunction

    function void credit(int peer);
      credited[peer] = credited[peer] + 16'd1;
    endfunction

    // A timeout NACK releases the packets held back for that message, at the front.
    function void timeout(int peer, bit [15:0] msn);
      for (int i = held[peer].size() - 1; i >= 0; i--) begin
        if (held[peer][i].msn == msn) begin
          pending[peer].push_front(held[peer][i]);
          held[peer].delete(i);
        end
      end
    endfunction

    function void release_all();
      for (int p = 0; p < 256; p++) begin
        while (held[p].size() > 0) begin
          pending[p].push_front(held[p].pop_back());
        end
      end
    endfunction

    function bit can_open(int peer);
      bit [15:0] ahead;
      if (no_new) begin
        return 0;
      end
      ahead = next_msn[peer] - credited[peer];
      return ahead < SLOTS;
    endfunction

    function void add_message(int peer);
      int packets;
      int offset;
      int lengths[$];
      int total;
      int skip;
      packets = rng.range(1, max_packets);
      total = 0;
      for (int i = 0; i < packets; i++) begin
        lengths.push_back(64 * rng.range(min_chunks, max_chunks));
        total += lengths[i];
      end
      skip = -1;
      if (stalls[peer] && rng.chance(stall_permille)) begin
        skip = rng.below(packets);
      end
      offset = 0;
      for (int i = 0; i < packets; i++) begin
        desc_t d;
        d = desc_make(peer, next_psn[peer], next_msn[peer], offset, lengths[i], total);
        next_psn[peer] = next_psn[peer] + 16'd1;
        offset += lengths[i];
        if (i == skip) begin
          held[peer].push_back(d);
          held_back++;
        end else begin
          pending[peer].push_back(d);
        end
      end
      next_msn[peer] = next_msn[peer] + 16'd1;
    endfunction

    function bit has_work(int peer);
      if (!enabled[peer]) begin
        return 0;
      end
      return pending[peer].size() > 0 || can_open(peer);
    endfunction

    // One descriptor from one peer, or 0 when no peer has one.
    function bit next(output desc_t d);
      int peer;
      int pick;
      int roll;
      peer = -1;
      for (int tries = 0; tries < 8 && peer < 0; tries++) begin
        int candidate;
        candidate = rng.below(256);
        if (has_work(candidate)) begin
          peer = candidate;
        end
      end
      if (peer < 0) begin
        int start;
        start = rng.below(256);
        for (int k = 0; k < 256 && peer < 0; k++) begin
          if (has_work((start + k) % 256)) begin
            peer = (start + k) % 256;
          end
        end
      end
      if (peer < 0) begin
        return 0;
      end

      if (sent[peer].size() > 0 && rng.chance(dup_permille)) begin
        d = sent[peer][rng.below(sent[peer].size())];
        duplicates++;
        generated++;
        return 1;
      end

      while (pending[peer].size() < 4 && can_open(peer)) begin
        add_message(peer);
      end
      if (pending[peer].size() == 0) begin
        return 0;
      end

      // the oldest packet is the likeliest, so no packet waits long
      roll = rng.below(8);
      pick = roll < 4 ? 0 : roll < 6 ? 1 : roll < 7 ? 2 : 3;
      if (pick >= pending[peer].size()) begin
        pick = 0;
      end
      d = pending[peer][pick];
      pending[peer].delete(pick);
      sent[peer].push_back(d);
      if (sent[peer].size() > 8) begin
        void'(sent[peer].pop_front());
      end
      generated++;
      return 1;
    endfunction

    function bit busy();
      for (int p = 0; p < 256; p++) begin
        if (pending[p].size() > 0 || held[p].size() > 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function int held_count();
      int total;
      total = 0;
      for (int p = 0; p < 256; p++) begin
        total += held[p].size();
      end
      return total;
    endfunction

  endclass

endpackage
