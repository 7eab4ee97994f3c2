`timescale 1ns/1ps

package gate_check_pkg;

  typedef struct {
    string path;
    string domain;
    int    flops;
    bit    has_reset;
    int    open;
    int    closed;
    int    reset_cycles;
    int    reset_since_mark;
    int    errors;
  } gate_record_t;

  gate_record_t records[$];
  int           findings = 0;
  int           printed_errors = 0;

  // error lines past this count are only counted
  localparam int PRINT_LIMIT = 40;

  function automatic int register(string path, string domain, int flops, bit has_reset);
    gate_record_t record;
    record.path = path;
    record.domain = domain;
    record.flops = flops;
    record.has_reset = has_reset;
    record.open = 0;
    record.closed = 0;
    record.reset_cycles = 0;
    record.reset_since_mark = 0;
    record.errors = 0;
    records.push_back(record);
    return records.size() - 1;
  endfunction

  function automatic void error(int id, string message);
    records[id].errors++;
    printed_errors++;
    if (printed_errors <= PRINT_LIMIT)
      $display("GATE ERROR at %0.3f ns: %s: %s", $realtime, records[id].path, message);
  endfunction

  // banks of a domain with a reset term that saw no reset cycle since the mark
  function automatic int reset_checkpoint(string domain, string what);
    int banks;
    int missed;
    banks = 0;
    missed = 0;
    foreach (records[id]) begin
      if (records[id].domain != domain || !records[id].has_reset)
        continue;
      banks++;
      if (records[id].reset_since_mark == 0) begin
        missed++;
        findings++;
        $display("GATE RESET MISSED: %s saw no reset cycle in %s", records[id].path, what);
      end
      records[id].reset_since_mark = 0;
    end
    $display("gate reset: %s reached %0d of %0d gated banks with a reset term in %s", what, banks - missed, banks,
             domain);
    return missed;
  endfunction

  function automatic void clear_marks(string domain);
    foreach (records[id])
      if (records[id].domain == domain)
        records[id].reset_since_mark = 0;
  endfunction

  // one line a gate, then the gates never seen closed or open
  function automatic int report(bit need_both);
    int errors;
    int never_closed;
    int never_open;
    int flops;
    errors = 0;
    never_closed = 0;
    never_open = 0;
    flops = 0;
    foreach (records[id]) begin
      $display("gate %s %s flops %0d open %0d closed %0d reset %0d errors %0d", records[id].path,
               records[id].domain, records[id].flops, records[id].open, records[id].closed,
               records[id].reset_cycles, records[id].errors);
      errors += records[id].errors;
      flops += records[id].flops;
    end
    foreach (records[id]) begin
      if (records[id].closed == 0) begin
        never_closed++;
        $display("GATE NEVER CLOSED: %s", records[id].path);
      end
      if (records[id].open == 0) begin
        never_open++;
        $display("GATE NEVER OPEN: %s", records[id].path);
      end
    end
    $display("gates %0d, gated flops %0d, errors %0d, never closed %0d, never open %0d, reset findings %0d",
             records.size(), flops, errors, never_closed, never_open, findings);
    if (records.size() == 0) begin
      $display("GATE ERROR: no clock gate was found in the design");
      errors++;
    end
    return errors + findings + (need_both ? never_closed + never_open : 0);
  endfunction

endpackage
