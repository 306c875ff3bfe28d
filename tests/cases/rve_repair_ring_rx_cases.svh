// Repair cases (ring_rx)

  task automatic case_ring_straddle();
    board.error("case ring_straddle not written yet");
  endtask

  task automatic case_ring_write_reset();
    board.error("case ring_write_reset not written yet");
  endtask

  task automatic case_rx_disable_put();
    board.error("case rx_disable_put not written yet");
  endtask

  task automatic case_rx_cut_put();
    board.error("case rx_cut_put not written yet");
  endtask
