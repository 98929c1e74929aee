// Receive buffer: 512 flits in two single-port banks, committed per packet and delivered.
module lnk_rx_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // packet events from the flit check
  input  logic         ev_abort,
  input  logic         ev_head,
  input  logic         ev_body,
  input  logic         ev_last,
  input  logic [3:0]   ev_len,
  input  logic [255:0] ev_flit,
  output logic         room_ok,

  // decisions from the dedup
  input  logic         pkt_drop,
  input  logic         pkt_commit,

  // delivery
  output logic [255:0] fab_out_data,
  output logic [5:0]   fab_out_chip,
  output logic [3:0]   fab_out_len,
  output logic         fab_out_valid,
  input  logic         fab_out_ready
);

  import lnk_pkg::KIND_LSB;
  import lnk_pkg::KIND_HEAD;
  import lnk_pkg::SRC_LSB;
  import lnk_pkg::LEN_LSB;

  // POINTERS
  logic [9:0] wr_ptr;                    // next flit of the open packet
  logic [9:0] start_ptr;                 // first flit of the open packet
  logic [9:0] end_ptr;                   // end of the last complete packet
  logic [9:0] commit_ptr;
  logic [9:0] rd_ptr;
  logic       writing;

  // ROOM CHECK
  logic [9:0] used;

  assign used = wr_ptr - rd_ptr;

  // One flit ahead of the head may still be on its way into wr_ptr, so one slot is held back
  always_ff @(posedge clk) begin
    room_ok <= ({1'b0, used} + {7'd0, ev_len}) < 11'd512;
  end

  // INSERTION STAGE
  logic         in_head;
  logic         in_body;
  logic         in_last;
  logic         in_abort;
  logic [255:0] in_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head  <= 1'b0;
      in_body  <= 1'b0;
      in_last  <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_head  <= ev_head;
      in_body  <= ev_body;
      in_last  <= ev_last;
      in_abort <= ev_abort;
    end
    in_flit <= ev_flit;
  end

  logic       rewind;
  logic [9:0] insert_ptr;
  logic       insert;

  // A drop and the next head can meet in one cycle, so the head lands on the rewound pointer
  assign rewind     = pkt_drop || in_abort;
  assign insert_ptr = rewind ? start_ptr : wr_ptr;
  assign insert     = (in_head && room_ok) || (in_body && writing && !rewind);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr     <= '0;
      start_ptr  <= '0;
      end_ptr    <= '0;
      commit_ptr <= '0;
      writing    <= 1'b0;
    end else begin
      if (in_head) begin
        start_ptr <= insert_ptr;
        writing   <= room_ok;
      end else if (rewind) begin
        writing <= 1'b0;
      end
      if (insert) begin
        wr_ptr <= insert_ptr + 10'd1;
      end else if (rewind) begin
        wr_ptr <= start_ptr;
      end
      if (insert && in_last) begin
        end_ptr <= insert_ptr + 10'd1;
      end
      if (pkt_commit) begin
        commit_ptr <= end_ptr;
      end
    end
  end

  // WRITE QUEUE
  // Every flit is written from here. Reads have priority in their bank. A read yields when
  // both entries wait for its bank, so two entries always take the next flit.
  logic         queue_valid [2];
  logic [8:0]   queue_addr [2];
  logic [255:0] queue_data [2];
  logic         queue_jam;
  logic         queue_write [2];
  logic         read_issue;
  logic         read_bank;
  logic         read_request;

  assign queue_jam  = queue_valid[0] && queue_valid[1] &&
                      (queue_addr[0][0] == rd_ptr[0]) && (queue_addr[1][0] == rd_ptr[0]);
  assign read_issue = read_request && !queue_jam;
  assign read_bank  = rd_ptr[0];

  // The younger entry never passes the older one in the same bank
  always_comb begin
    queue_write[0] = queue_valid[0] && !(read_issue && (queue_addr[0][0] == read_bank));
    queue_write[1] = queue_valid[1] && !(read_issue && (queue_addr[1][0] == read_bank)) &&
                     !(queue_valid[0] && (queue_addr[0][0] == queue_addr[1][0]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else if (queue_valid[0] && !queue_write[0]) begin
      queue_valid[1] <= (queue_valid[1] && !queue_write[1]) || insert;
    end else if (queue_valid[1] && !queue_write[1]) begin
      queue_valid[0] <= 1'b1;
      queue_valid[1] <= insert;
    end else begin
      queue_valid[0] <= insert;
      queue_valid[1] <= 1'b0;
    end
    if (queue_valid[0] && !queue_write[0]) begin
      if (!(queue_valid[1] && !queue_write[1])) begin
        queue_addr[1] <= insert_ptr[8:0];
        queue_data[1] <= in_flit;
      end
    end else if (queue_valid[1] && !queue_write[1]) begin
      queue_addr[0] <= queue_addr[1];
      queue_data[0] <= queue_data[1];
      queue_addr[1] <= insert_ptr[8:0];
      queue_data[1] <= in_flit;
    end else begin
      queue_addr[0] <= insert_ptr[8:0];
      queue_data[0] <= in_flit;
    end
  end

  // READ REQUEST
  // The request for the next cycle is formed from registers; a committed flit is in the
  // queue or already written, so its address is checked against the queue alone.
  logic [9:0] rd_ptr_next;
  logic       read_inflight;
  logic [1:0] out_count;
  logic       out_pop;
  logic       ready_stay;
  logic       ready_next;
  logic [2:0] in_flight_hold;
  logic       credit_pop;
  logic       credit_stay;

  assign ready_stay     = (rd_ptr != commit_ptr) &&
                          !(queue_valid[0] && (queue_addr[0] == rd_ptr[8:0])) &&
                          !(queue_valid[1] && (queue_addr[1] == rd_ptr[8:0]));
  assign ready_next     = (rd_ptr_next != commit_ptr) &&
                          !(queue_valid[0] && (queue_addr[0] == rd_ptr_next[8:0])) &&
                          !(queue_valid[1] && (queue_addr[1] == rd_ptr_next[8:0]));
  assign in_flight_hold = {1'b0, out_count} + {2'd0, read_inflight} + {2'd0, read_issue};
  assign credit_stay    = (in_flight_hold < 3'd3);
  assign credit_pop     = (in_flight_hold < 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ptr        <= '0;
      rd_ptr_next   <= 10'd1;
      read_inflight <= 1'b0;
      read_request  <= 1'b0;
    end else begin
      read_inflight <= read_issue;
      read_request  <= (read_issue ? ready_next : ready_stay) &&
                       (out_pop ? credit_pop : credit_stay);
      if (read_issue) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_next <= rd_ptr_next + 10'd1;
      end
    end
  end

  // BANKS
  logic [255:0] bank_rdata [2];
  logic         bank_ce [2];
  logic         bank_we [2];
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_wdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = rd_ptr[8:1];
      bank_wdata[b] = queue_data[0];
      if (read_issue && (read_bank == 1'(b))) begin
        bank_ce[b] = 1'b1;
      end else if (queue_write[0] && (queue_addr[0][0] == 1'(b))) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = queue_addr[0][8:1];
      end else if (queue_write[1] && (queue_addr[1][0] == 1'(b))) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = queue_addr[1][8:1];
        bank_wdata[b] = queue_data[1];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      lnk_sram_256x64 u_ram (
        .clk   (clk),
        .ce    (bank_ce[b]),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][64*m +: 64]),
        .rdata (bank_rdata[b][64*m +: 64])
      );
    end
  end

  // READ DATA AND PACKET SIDEBAND
  logic         read_bank_q;
  logic [255:0] read_data;
  logic         read_is_head;
  logic [5:0]   read_chip;
  logic [3:0]   read_len;
  logic [5:0]   packet_chip;
  logic [3:0]   packet_len;

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  assign read_data    = bank_rdata[read_bank_q];
  assign read_is_head = (read_data[KIND_LSB +: 2] == KIND_HEAD);
  assign read_chip    = read_is_head ? read_data[SRC_LSB +: 6] : packet_chip;
  assign read_len     = read_is_head ? read_data[LEN_LSB +: 4] : packet_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_chip <= '0;
      packet_len  <= '0;
    end else if (read_inflight && read_is_head) begin
      packet_chip <= read_chip;
      packet_len  <= read_len;
    end
  end

  // OUTPUT FIFO
  // Entry 0 drives the delivery port; three entries cover the read latency at one flit a cycle.
  logic         out_valid [3];
  logic [255:0] out_data [3];
  logic [5:0]   out_chip [3];
  logic [3:0]   out_len [3];
  logic         shift_valid [3];
  logic [1:0]   load_slot;

  assign out_pop   = out_valid[0] && fab_out_ready;
  assign out_count = 2'(out_valid[0]) + 2'(out_valid[1]) + 2'(out_valid[2]);

  always_comb begin
    shift_valid[0] = out_pop ? out_valid[1] : out_valid[0];
    shift_valid[1] = out_pop ? out_valid[2] : out_valid[1];
    shift_valid[2] = out_pop ? 1'b0 : out_valid[2];
    if (!shift_valid[0]) begin
      load_slot = 2'd0;
    end else if (!shift_valid[1]) begin
      load_slot = 2'd1;
    end else begin
      load_slot = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (!rst_n) begin
        out_valid[e] <= 1'b0;
      end else if (read_inflight && (load_slot == 2'(e))) begin
        out_valid[e] <= 1'b1;
      end else begin
        out_valid[e] <= shift_valid[e];
      end
      if (read_inflight && (load_slot == 2'(e))) begin
        out_data[e] <= read_data;
        out_chip[e] <= read_chip;
        out_len[e]  <= read_len;
      end else if (out_pop && (e < 2)) begin
        out_data[e] <= out_data[(e + 1) % 3];
        out_chip[e] <= out_chip[(e + 1) % 3];
        out_len[e]  <= out_len[(e + 1) % 3];
      end
    end
  end

  assign fab_out_valid = out_valid[0] && rst_n;
  assign fab_out_data  = out_data[0];
  assign fab_out_chip  = out_chip[0];
  assign fab_out_len   = out_len[0];

endmodule
