// Repair cases (core)

  task automatic case_stale_ack();
    board.error("case stale_ack not written yet");
  endtask

  task automatic case_stale_notice();
    board.error("case stale_notice not written yet");
  endtask

  task automatic case_crossing_read();
    board.error("case crossing_read not written yet");
  endtask

  task automatic case_crossing_write();
    board.error("case crossing_write not written yet");
  endtask

  task automatic case_split_bubble();
    board.error("case split_bubble not written yet");
  endtask
