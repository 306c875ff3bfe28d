// Directed runs

  `include "rve_repair_ring_rx_cases.svh"
  `include "rve_repair_core_cases.svh"

  // Both toggle parities of the core reset run, one after the other
  task automatic run_core_reset_both();
    run_core_reset(0);
    wait_quiet(20000.0);
    run_core_reset(1);
  endtask

  task automatic run_repairs();
    case_ring_straddle();
    case_ring_write_reset();
    case_rx_disable_put();
    case_rx_cut_put();
    case_notice_ends_started();
    case_stale_ack();
    case_stale_notice();
    case_crossing_read();
    case_crossing_write();
    case_split_bubble();
  endtask

  task automatic run_directed_case(input string name, output bit known);
    known = 1;
    case (name)
      "core_reset_both":     run_core_reset_both();
      "repairs":             run_repairs();
      "ring_straddle":       case_ring_straddle();
      "ring_write_reset":    case_ring_write_reset();
      "rx_disable_put":      case_rx_disable_put();
      "rx_cut_put":          case_rx_cut_put();
      "notice_ends_started": case_notice_ends_started();
      "stale_ack":           case_stale_ack();
      "stale_notice":        case_stale_notice();
      "crossing_read":       case_crossing_read();
      "crossing_write":      case_crossing_write();
      "split_bubble":        case_split_bubble();
      default:               known = 0;
    endcase
  endtask
