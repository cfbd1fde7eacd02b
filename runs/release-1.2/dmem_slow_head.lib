/* Timing model of dmem: written by OpenROAD write_timing_model, then held
   to the flat netlist's slack by flow/views/liberty_margins.py from the
   port comparisons of the same run, ports_written_slow.tsv, ports_written_slow-strong.tsv, ports_written_slow-weak.tsv:
   each port's largest excess slack plus 0.5 ps is added to its check arcs
   and to its latest clock-to-output arc, and a second clock-to-output arc
   of each output carries the earliest delay. Generated file, not to be
   edited. */
library (dmem_slow) {
  comment                        : "write_timing_model, with margins to flat timing by flow/views/liberty_margins.py";
  delay_model                    : table_lookup;
