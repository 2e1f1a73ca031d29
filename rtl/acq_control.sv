module acq_control
  import acq_pkg::*;
(
  // clocks and resets
  input  logic                               clk_core,
  input  logic                               rst_core_sync_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                               rst_core_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                               clk_pkt,
  input  logic                               rst_pkt_n,
  input  logic                               clk_tap,
  input  logic                               rst_tap_n,
  input  logic                               test_mode,
  input  logic                               test_mbist,

  // packet link
  input  logic [15:0]                        pkt_rx_data,
  input  logic                               pkt_rx_valid,
  output logic                               pkt_rx_ready,
  output logic [15:0]                        pkt_tx_data,
  output logic                               pkt_tx_valid,
  input  logic                               pkt_tx_ready,

  // test access port
  input  logic                               test_tms,
  input  logic                               test_tdi,
  output logic                               test_tdo,

  // working set
  output logic [HYPOTHESES*RATE_FIELD_W-1:0] working_rate,
  output logic                               pattern_write,
  output logic [5:0]                         pattern_address,
  output logic [7:0]                         pattern_data,
  output logic                               config_ready,
  input  logic                               sync_accepted,
  input  logic                               tail_busy,

  // memory test
  output logic                               sync_block,
  output logic                               bist_request,
  input  logic                               bist_grant,
  output logic                               group_abort,
  output logic                               group_bist_start,
  input  logic [GROUPS-1:0]                  group_bist_busy,
  input  logic [GROUPS-1:0]                  group_bist_done,
  input  logic [TRACKS-1:0]                  group_bist_fail,

  // acquisition status
  input  logic                               sync_ignored,
  input  logic                               acq_busy,
  input  logic                               acq_aborted,
  input  logic                               load,
  input  logic [TRK_RATE_W-1:0]              last_rate,
  input  logic [4:0]                         last_best,
  input  logic signed [10:0]                 last_offset,
  input  logic [15:0]                        last_latency,
  input  logic [TRACKS*PHASE_W-1:0]          last_phase
);

  // packet domain reset
  logic rst_pkt_sync_n;

  reset_sync u_packet_reset (
    .clk       (clk_pkt),
    .rst_in_n  (rst_pkt_n),
    .test_mode (test_mode),
    .rst_out_n (rst_pkt_sync_n)
  );

  // link state, one guard on each side of both FIFOs
  logic packet_up;
  logic packet_linked;
  logic packet_active;
  logic core_up;
  logic core_linked;
  logic core_active;

  crossing_guard u_packet_guard (
    .clk         (clk_pkt),
    .rst_n       (rst_pkt_sync_n),
    .peer_up     (core_up),
    .peer_linked (core_linked),
    .up          (packet_up),
    .linked      (packet_linked),
    .active      (packet_active)
  );

  crossing_guard u_core_guard (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .peer_up     (packet_up),
    .peer_linked (packet_linked),
    .up          (core_up),
    .linked      (core_linked),
    .active      (core_active)
  );

  // link ports
  // The core's up flag gates the two port signals, so no word is offered or taken while the
  // core is in reset, before the link side's synchronizers have closed it. The flag falls with
  // the reset and rises only after the link side has closed, so the ports never rise out of
  // step with clk_pkt. A word moved inside in those cycles is dropped with both FIFOs.
  logic receive_ready;
  logic transmit_valid;

  assign pkt_rx_ready = receive_ready & core_up;
  assign pkt_tx_valid = transmit_valid & core_up;

  // receive FIFO
  logic        word_valid;
  logic        word_ready;
  logic [15:0] word_data;

  async_fifo #(
    .WIDTH     (16),
    .ADDRESS_W (3)
  ) u_receive_fifo (
    .write_clk    (clk_pkt),
    .write_rst_n  (rst_pkt_sync_n),
    .write_active (packet_active),
    .write_valid  (pkt_rx_valid),
    .write_ready  (receive_ready),
    .write_data   (pkt_rx_data),
    .read_clk     (clk_core),
    .read_rst_n   (rst_core_sync_n),
    .read_active  (core_active),
    .read_valid   (word_valid),
    .read_ready   (word_ready),
    .read_data    (word_data)
  );

  // transmit FIFO
  logic        response_valid;
  logic        response_ready;
  logic [15:0] response_data;

  async_fifo #(
    .WIDTH     (16),
    .ADDRESS_W (3)
  ) u_transmit_fifo (
    .write_clk    (clk_core),
    .write_rst_n  (rst_core_sync_n),
    .write_active (core_active),
    .write_valid  (response_valid),
    .write_ready  (response_ready),
    .write_data   (response_data),
    .read_clk     (clk_pkt),
    .read_rst_n   (rst_pkt_sync_n),
    .read_active  (packet_active),
    .read_valid   (transmit_valid),
    .read_ready   (pkt_tx_ready),
    .read_data    (pkt_tx_data)
  );

  // parser
  logic                    shadow_hold;
  logic                    rate_write;
  logic                    shadow_pattern_write;
  logic [5:0]              write_index;
  logic [RATE_FIELD_W-1:0] write_data;
  logic                    commit;
  logic                    read_request;
  logic [11:0]             read_address;
  logic                    read_value_valid;
  logic [29:0]             read_value;
  logic                    clear;
  logic                    packet_bist_start;
  logic                    framing_error;

  packet_parser u_parser (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .link_active      (core_active),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .response_valid   (response_valid),
    .response_ready   (response_ready),
    .response_data    (response_data),
    .shadow_hold      (shadow_hold),
    .rate_write       (rate_write),
    .pattern_write    (shadow_pattern_write),
    .write_index      (write_index),
    .write_data       (write_data),
    .commit           (commit),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_value_valid (read_value_valid),
    .read_value       (read_value),
    .clear            (clear),
    .bist_start       (packet_bist_start),
    .framing_error    (framing_error)
  );

  // configuration
  logic                               committed;
  logic [HYPOTHESES*RATE_FIELD_W-1:0] shadow_rate;
  logic [PATTERN_BITS-1:0]            shadow_pattern;

  config_registers u_config (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_sync_n),
    .rate_write              (rate_write),
    .pattern_write           (shadow_pattern_write),
    .write_index             (write_index),
    .write_data              (write_data),
    .commit                  (commit),
    .shadow_hold             (shadow_hold),
    .committed               (committed),
    .shadow_rate             (shadow_rate),
    .shadow_pattern          (shadow_pattern),
    .sync_accepted           (sync_accepted),
    .tail_busy               (tail_busy),
    .config_ready            (config_ready),
    .working_rate            (working_rate),
    .working_pattern_write   (pattern_write),
    .working_pattern_address (pattern_address),
    .working_pattern_data    (pattern_data)
  );

  // memory test
  logic              tap_request;
  logic              tap_acknowledge;
  logic              bist_busy;
  logic              bist_done;
  logic              bist_pass;
  logic [TRACKS-1:0] bist_fail;
  logic              bist_tap_up;
  logic              bist_tap_linked;
  logic              bist_core_up;
  logic              bist_core_linked;

  bist_sequencer u_bist (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .test_mbist       (test_mbist),
    .packet_start     (packet_bist_start),
    .tap_request      (tap_request),
    .tap_acknowledge  (tap_acknowledge),
    .tap_up           (bist_tap_up),
    .tap_linked       (bist_tap_linked),
    .core_up          (bist_core_up),
    .core_linked      (bist_core_linked),
    .bist_request     (bist_request),
    .bist_grant       (bist_grant),
    .sync_block       (sync_block),
    .group_abort      (group_abort),
    .group_bist_start (group_bist_start),
    .group_bist_busy  (group_bist_busy),
    .group_bist_done  (group_bist_done),
    .group_bist_fail  (group_bist_fail),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .bist_fail        (bist_fail)
  );

  tap_controller u_tap (
    .clk_tap           (clk_tap),
    .rst_tap_n         (rst_tap_n),
    .test_mode         (test_mode),
    .test_tms          (test_tms),
    .test_tdi          (test_tdi),
    .test_tdo          (test_tdo),
    .start_request     (tap_request),
    .start_acknowledge (tap_acknowledge),
    .core_up           (bist_core_up),
    .core_linked       (bist_core_linked),
    .tap_up            (bist_tap_up),
    .tap_linked        (bist_tap_linked),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // status and readback
  logic        sticky_sync_ignored;
  logic        sticky_framing_error;
  logic        sticky_aborted;
  logic [15:0] load_count;
  logic [7:0]  status;

  status_registers u_status (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .clear                (clear),
    .sync_ignored         (sync_ignored),
    .framing_error        (framing_error),
    .acq_aborted          (acq_aborted),
    .load                 (load),
    .sticky_sync_ignored  (sticky_sync_ignored),
    .sticky_framing_error (sticky_framing_error),
    .sticky_aborted       (sticky_aborted),
    .load_count           (load_count)
  );

  assign status = {sticky_aborted, sticky_framing_error, sticky_sync_ignored,
                   bist_pass, bist_done, bist_busy, committed, acq_busy};

  register_readback u_readback (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .request        (read_request),
    .address        (read_address),
    .value_valid    (read_value_valid),
    .value          (read_value),
    .status         (status),
    .bist_fail      (bist_fail),
    .load_count     (load_count),
    .last_rate      (last_rate),
    .last_best      (last_best),
    .last_offset    (last_offset),
    .last_latency   (last_latency),
    .last_phase     (last_phase),
    .shadow_rate    (shadow_rate),
    .shadow_pattern (shadow_pattern)
  );

endmodule
