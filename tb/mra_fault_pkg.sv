// ----------------------------------------------------------------------------
// mra_fault_pkg.sv : read error injection and clock edge counts of the macros
// ----------------------------------------------------------------------------

package mra_fault_pkg;

  timeunit      1ps;
  timeprecision 1ps;

  // Bits inverted on every read of a slot
  // Data macro m takes bits 64m+63:64m, the header macro bits 639:576. The
  // array is two-state so that it starts at zero in every simulator.
  bit [639:0] read_flip [128];

  // Clock pin edges of each macro, data macros 0 to 8 and the header macro 9
  // The bench reads and clears them. Times are in picoseconds.
  int unsigned rclk_edges     [10];
  int unsigned wclk_edges     [10];
  longint      rclk_rise_ps   [10];
  longint      rclk_before_ps [10];
  longint      rclk_fall_ps   [10];
  longint      wclk_rise_ps   [10];
  longint      wclk_before_ps [10];
  longint      wclk_fall_ps   [10];

  function automatic void clock_edge(int macro, bit write_clock, bit rising);
    longint now;
    now = longint'($realtime);
    if (macro < 0 || macro > 9)
      return;
    if (write_clock && rising) begin
      wclk_edges[macro]++;
      wclk_before_ps[macro] = wclk_rise_ps[macro];
      wclk_rise_ps[macro]   = now;
    end
    else if (write_clock)
      wclk_fall_ps[macro] = now;
    else if (rising) begin
      rclk_edges[macro]++;
      rclk_before_ps[macro] = rclk_rise_ps[macro];
      rclk_rise_ps[macro]   = now;
    end
    else
      rclk_fall_ps[macro] = now;
  endfunction

  function automatic void clear_clock_edges();
    for (int m = 0; m < 10; m++) begin
      rclk_edges[m]     = 0;
      wclk_edges[m]     = 0;
      rclk_rise_ps[m]   = -1;
      rclk_before_ps[m] = -1;
      rclk_fall_ps[m]   = -1;
      wclk_rise_ps[m]   = -1;
      wclk_before_ps[m] = -1;
      wclk_fall_ps[m]   = -1;
    end
  endfunction

endpackage
