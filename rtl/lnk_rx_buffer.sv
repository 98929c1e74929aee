// Receive buffer: 512 flits in two single-port banks, committed per packet and delivered.
module lnk_rx_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  end

  // An entry loads only when it moves up or takes a flit, so it holds on a gated clock
  logic         queue_stay [2];
  logic         queue_load [2];
  logic         queue_clk [2];
  logic [8:0]   queue_next_addr [2];
  logic [255:0] queue_next_data [2];

  assign queue_stay[0] = queue_valid[0] && !queue_write[0];
  assign queue_stay[1] = queue_valid[1] && !queue_write[1];
  assign queue_load[0] = !queue_stay[0] && (queue_stay[1] || insert);
  assign queue_load[1] = (queue_stay[0] != queue_stay[1]) && insert;

  assign queue_next_addr[0] = queue_stay[1] ? queue_addr[1] : insert_ptr[8:0];
  assign queue_next_data[0] = queue_stay[1] ? queue_data[1] : in_flit;
  assign queue_next_addr[1] = insert_ptr[8:0];
  assign queue_next_data[1] = in_flit;

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [8:0]   addr;
    logic [255:0] data;

    lnk_icg u_icg (
      .clk     (clk),
      .en      (queue_load[q]),
      .test_en (scan_en),
      .gclk    (queue_clk[q])
    );

    always_ff @(posedge queue_clk[q]) begin
      addr <= queue_next_addr[q];
      data <= queue_next_data[q];
    end

    assign queue_addr[q] = addr;
    assign queue_data[q] = data;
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
  // The head register drives the delivery port and two spare entries stand behind it, which
  // covers the read latency at one flit a cycle. Every read is written into the spare entry at
  // the write pointer, so that its clock gate does not depend on fab_out_ready. When the flit
  // goes straight to the head, the pointer stays and the entry is still free.
  logic [255:0] head_data;
  logic [5:0]   head_chip;
  logic [3:0]   head_len;
  logic         head_valid;
  logic         port_valid;            // equals head_valid, drives only the port
  logic         head_take;
  logic [255:0] spare_data [2];
  logic [5:0]   spare_chip [2];
  logic [3:0]   spare_len [2];
  logic         spare_clk [2];
  logic         spare_write;
  logic         spare_read;
  logic [1:0]   spare_count;
  logic         spare_push;
  logic         spare_pop;

  assign out_pop    = head_valid && fab_out_ready;
  assign out_count  = 2'(head_valid) + spare_count;
  assign head_take  = !head_valid || out_pop;
  assign spare_pop  = head_take && (spare_count != 2'd0);
  assign spare_push = read_inflight && !(head_take && (spare_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      port_valid  <= 1'b0;
      spare_write <= 1'b0;
      spare_read  <= 1'b0;
      spare_count <= '0;
    end else begin
      if (head_take) begin
        head_valid <= (spare_count != 2'd0) || read_inflight;
      end
      if (spare_push) begin
        spare_write <= !spare_write;
      end
      if (spare_pop) begin
        spare_read <= !spare_read;
      end
      spare_count <= spare_count + 2'(spare_push) - 2'(spare_pop);
      port_valid  <= (out_count != 2'(out_pop)) || read_inflight;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_pop) begin
      head_data <= spare_data[spare_read];
      head_chip <= spare_chip[spare_read];
      head_len  <= spare_len[spare_read];
    end else if (head_take && read_inflight) begin
      head_data <= read_data;
      head_chip <= read_chip;
      head_len  <= read_len;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_spare
    logic [255:0] data;
    logic [5:0]   chip;
    logic [3:0]   len;

    lnk_icg u_icg (
      .clk     (clk),
      .en      (read_inflight && (spare_write == 1'(e))),
      .test_en (scan_en),
      .gclk    (spare_clk[e])
    );

    always_ff @(posedge spare_clk[e]) begin
      data <= read_data;
      chip <= read_chip;
      len  <= read_len;
    end

    assign spare_data[e] = data;
    assign spare_chip[e] = chip;
    assign spare_len[e]  = len;
  end

  assign fab_out_valid = port_valid && rst_n;
  assign fab_out_data  = head_data;
  assign fab_out_chip  = head_chip;
  assign fab_out_len   = head_len;

endmodule
