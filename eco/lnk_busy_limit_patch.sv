// Logic that the busy-limit ECO adds to the routed layout of release 1.0, with its cut points as ports.
module lnk_busy_limit_patch #(
  parameter int DESTS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // DESTINATION TABLE
  input  logic [DESTS-1:0]       rel_sel,
  input  logic [DESTS-1:0]       pick_sel,
  input  logic [DESTS-1:0]       offer_due,
  input  logic [DESTS-1:0]       failed,
  input  logic                   pick_valid,
  input  logic [3:0]             retry_limit,
  output logic [DESTS-1:0][3:0]  entry_limit,             // retry limit as each entry's compare sees it
  output logic [3:0]             resend_limit,            // and as the resend unit's compare sees it

  // RELEASE
  input  logic [2:0]             release_state,
  input  logic [2:0]             release_op,
  input  logic                   meta_data_valid,
  input  logic [11:0]            meta_seq,
  input  logic [11:0]            walk_seq,
  input  logic [3:0]             meta_len,
  input  logic                   busy_pending,
  input  logic [7:0]             queue_write_enable,      // the write enable of each queue entry's type field
  input  logic                   op_load,                 // the enable of op_seq
  input  logic [2:0]             queue_read,

  // RESEND
  input  logic                   dest_fail_next,          // D of evt_dest_fail

  // FLIT CHECK
  input  logic                   flit_stalled_bit,        // stage 2 flit, bit 186

  // RECEIVE BUFFER
  input  logic                   fab_out_valid,
  input  logic                   fab_out_ready,
  input  logic                   fab_in_valid,
  input  logic                   fab_in_ready,
  input  logic [0:0]             time_now,                // bit 0 of the time base

  // ACK COALESCING
  input  logic                   p_valid,
  input  logic                   p_cleared,
  input  logic                   p_busy_next,             // D of the request's type bit 0
  input  logic                   ack_req_valid,
  input  logic                   ack_req_ready,
  input  logic [2:0]             reply_count,

  // ARBITER
  input  logic                   ctl_write,
  input  logic                   ctl_read,
  input  logic                   take_ctl,
  input  logic                   flit_186_next,           // D of a_flit[186]
  output logic                   flit_186_next_patched,

  // REGISTERS
  input  logic [11:0]            capture_address,
  input  logic                   capture_valid,
  input  logic                   capture_write,
  input  logic [31:0]            capture_wdata,
  input  logic                   apb_up_core,
  input  logic                   decode_valid,
  input  logic                   write_select_retry,
  input  logic                   read_select_retry,
  input  logic                   decode_error_next,       // D of decode_error
  input  logic [31:0]            response_data_next,      // D of response_data
  output logic                   decode_error_next_patched,
  output logic [31:0]            response_data_next_patched
);

  // REGISTERS
  logic [3:0]  apb_busy_limit;
  logic [15:0] apb_stall_time;
  logic [31:0] apb_busy_fails;
  logic        apb_tx_event_busy;
  logic [3:0]  apb_read_select_ext;
  logic [3:0]  apb_write_select_ext;
  logic        follow;
  logic [3:0]  hit_ext;
  logic [9:0]  word;
  logic        ext_hit;
  logic        ext_error;
  logic [31:0] read_value_ext;

  assign follow = !rst_n || !apb_up_core;
  assign word   = capture_address[11:2];

  always_comb begin
    hit_ext = '0;
    if (capture_address[1:0] == 2'b00) begin
      hit_ext[0] = (word == 10'h00D);
      hit_ext[1] = (word == 10'h012);
      hit_ext[2] = (word == 10'h013);
      hit_ext[3] = (word == 10'h050);
    end
  end

  assign ext_hit   = (hit_ext != '0);
  assign ext_error = capture_write && ((hit_ext & 4'b1001) == '0);
  assign decode_error_next_patched = ext_hit ? (!follow && capture_valid && ext_error) : decode_error_next;

  always_ff @(posedge clk) begin
    if (follow) begin
      apb_write_select_ext <= '0;
      apb_read_select_ext  <= '0;
    end else begin
      apb_write_select_ext <= (capture_valid && capture_write && !(ext_hit && ext_error)) ? hit_ext : '0;
      apb_read_select_ext  <= (capture_valid && !capture_write) ? hit_ext : '0;
    end
  end

  // RECEIVE BUFFER
  logic        rx_stalled;
  logic        rx_waiting_seen;
  logic        rx_inject_seen;
  logic        rx_time_bit;
  logic [15:0] rx_stall_ticks;
  logic        tick;

  assign tick = (time_now[0] != rx_time_bit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_waiting_seen <= 1'b0;
      rx_inject_seen  <= 1'b0;
      rx_time_bit     <= 1'b0;
      rx_stall_ticks  <= '0;
      rx_stalled      <= 1'b0;
    end else begin
      rx_waiting_seen <= fab_out_valid && !fab_out_ready;
      rx_inject_seen  <= fab_in_valid && !fab_in_ready;
      rx_time_bit     <= time_now[0];
      if (!rx_waiting_seen) begin
        rx_stall_ticks <= '0;
      end else if (tick && !rx_inject_seen && (rx_stall_ticks != 16'hFFFF)) begin
        rx_stall_ticks <= rx_stall_ticks + 16'd1;
      end
      rx_stalled <= rx_waiting_seen && (rx_stalled || ((apb_stall_time != 16'd0) && (rx_stall_ticks >= apb_stall_time)));
    end
  end

  // ACK COALESCING AND ARBITER
  logic       ack_p_req_stalled;
  logic       ack_req_stalled;
  logic [1:0] arb_ctl_queue_stalled;
  logic       out_free;
  logic       reply_pop;
  logic       p_clear;
  logic       p_advance;

  assign out_free  = !ack_req_valid || ack_req_ready;
  assign reply_pop = out_free && (reply_count != 3'd0);
  assign p_clear   = p_valid && !p_cleared;
  assign p_advance = p_valid && p_cleared && out_free && !reply_pop;

  always_ff @(posedge clk) begin
    if (p_clear) begin
      ack_p_req_stalled <= p_busy_next && rx_stalled;
    end
    if (reply_pop) begin
      ack_req_stalled <= 1'b0;
    end else if (p_advance) begin
      ack_req_stalled <= ack_p_req_stalled;
    end
    if (ack_req_valid && ack_req_ready) begin
      arb_ctl_queue_stalled[ctl_write] <= ack_req_stalled;
    end
  end

  assign flit_186_next_patched = flit_186_next || (take_ctl && arb_ctl_queue_stalled[ctl_read]);

  // FLIT CHECK AND RELEASE
  logic       check_ctl_stalled;
  logic [7:0] release_queue_stalled;
  logic       release_op_stalled;

  always_ff @(posedge clk) begin
    check_ctl_stalled <= flit_stalled_bit;
    for (int j = 0; j < 8; j++) begin
      if (queue_write_enable[j]) begin
        release_queue_stalled[j] <= check_ctl_stalled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_op_stalled <= 1'b0;
    end else if (op_load) begin
      release_op_stalled <= release_queue_stalled[queue_read];
    end
  end

  // RELEASE PORT TERMS
  logic rel_free;
  logic rel_resync;

  assign rel_free   = (release_state == 3'd5) && meta_data_valid && (meta_seq == walk_seq) && (meta_len >= 4'd2);
  assign rel_resync = (release_state == 3'd2) && (release_op == 3'd5);

  // DESTINATION ENTRIES
  logic [DESTS-1:0][3:0] table_busy_count;
  logic [DESTS-1:0]      table_busy_stalled;
  logic [DESTS-1:0]      table_busy_other;
  logic [DESTS-1:0]      table_busy_failed;
  logic [DESTS-1:0]      table_busy_at_limit;
  logic [DESTS-1:0]      busy_give_up;

  for (genvar i = 0; i < DESTS; i++) begin : g_entry
    logic pick_on;
    logic busy_pick;
    logic busy_qualify;
    logic busy_clear;

    assign pick_on         = pick_valid && pick_sel[i];
    assign busy_pick       = pick_on && !offer_due[i] && !failed[i];
    assign busy_qualify    = table_busy_stalled[i] && !table_busy_other[i];
    assign busy_give_up[i] = busy_qualify && table_busy_at_limit[i];
    assign busy_clear      = (rel_sel[i] && (rel_free || rel_resync)) || (pick_on && offer_due[i]);

    // A zero limit makes the entry's own compare give up, which is how the busy rule joins it.
    assign entry_limit[i] = busy_give_up[i] ? 4'd0 : retry_limit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_busy_count[i]   <= '0;
        table_busy_at_limit[i] <= 1'b0;
        table_busy_stalled[i] <= 1'b0;
        table_busy_other[i]   <= 1'b0;
        table_busy_failed[i]  <= 1'b0;
      end else begin
        table_busy_at_limit[i] <= (apb_busy_limit != 4'd0) && (table_busy_count[i] >= apb_busy_limit);
        if (busy_pick && busy_qualify) begin
          if (busy_give_up[i]) begin
            table_busy_count[i] <= '0;
          end else if (table_busy_count[i] != 4'hF) begin
            table_busy_count[i] <= table_busy_count[i] + 4'd1;
          end
        end
        if (busy_clear) begin
          table_busy_count[i] <= '0;
        end
        if (pick_on) begin
          table_busy_stalled[i] <= 1'b0;
          table_busy_other[i]   <= 1'b0;
        end
        if (rel_sel[i] && busy_pending && release_op_stalled) begin
          table_busy_stalled[i] <= 1'b1;
        end
        if (rel_sel[i] && (rel_free || (busy_pending && !release_op_stalled))) begin
          table_busy_other[i] <= 1'b1;
        end
        if (busy_pick && busy_give_up[i]) begin
          table_busy_failed[i] <= 1'b1;
        end else if (rel_sel[i] && rel_resync) begin
          table_busy_failed[i] <= 1'b0;
        end
      end
    end
  end

  // TIMER PORT DECISION
  logic [3:0] table_tmr_rd_limit;
  logic       table_tmr_rd_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_tmr_rd_limit <= '0;
      table_tmr_rd_busy  <= 1'b0;
    end else begin
      table_tmr_rd_limit <= retry_limit;
      table_tmr_rd_busy  <= |(pick_sel & busy_give_up);
    end
  end

  // A zero limit makes the resend unit's own compare give up, as the entry did.
  assign resend_limit = table_tmr_rd_busy ? 4'd0 : table_tmr_rd_limit;

  // RESEND EVENT AND COUNTER
  logic resend_evt_busy_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_evt_busy_fail <= 1'b0;
      apb_tx_event_busy    <= 1'b0;
      apb_busy_fails       <= '0;
      apb_busy_limit       <= '0;
      apb_stall_time       <= '0;
    end else begin
      resend_evt_busy_fail <= dest_fail_next && table_tmr_rd_busy;
      apb_tx_event_busy    <= resend_evt_busy_fail;
      apb_busy_fails       <= (apb_write_select_ext[3] ? capture_wdata : apb_busy_fails) + {31'b0, apb_tx_event_busy};
      if (write_select_retry) begin
        apb_busy_limit <= capture_wdata[11:8];
      end
      if (apb_write_select_ext[0]) begin
        apb_stall_time <= capture_wdata[15:0];
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value_ext = '0;
    if (read_select_retry) begin
      read_value_ext[11:8] = apb_busy_limit;
    end
    read_value_ext = read_value_ext | ({16'b0, apb_stall_time} & {32{apb_read_select_ext[0]}});
    read_value_ext = read_value_ext | (32'(table_busy_failed) & {32{apb_read_select_ext[1]}});
    read_value_ext = read_value_ext | (apb_busy_fails & {32{apb_read_select_ext[3]}});
  end

  assign response_data_next_patched = response_data_next | (read_value_ext & {32{!follow && decode_valid}});

endmodule
