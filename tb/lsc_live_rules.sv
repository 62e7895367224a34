package lsc_live_rules;
  import lsc_pkg::*;
  import lsc_tb_pkg::*;

  // AGE OF A LIVE-TABLE ENTRY
  // The age field is a time stamp in units of 64 cycles, so a diagnostic read
  // never shows one ahead of the time since the core reset, and a segment's
  // stamp never moves back while the segment is in use. A FREE entry carries
  // no stamp.
  longint age_epoch = -2;
  int     age_seen [int];

  function automatic void check_age(int segment, logic [38:0] entry);
    int     age = int'(entry[37:24]);
    longint limit = (edge_count - core_reset_edge) / 64 + 1;

    if (age_epoch != core_reset_edge) begin
      age_seen.delete();
      age_epoch = core_reset_edge;
    end
    if (entry[12:11] == SEG_FREE)
      return;
    if (longint'(age) > limit)
      fail($sformatf("segment %0d live entry %h: age %0d is ahead of the %0d units since the core reset", segment,
                     entry, age, limit));
    if (age_seen.exists(segment) && age < age_seen[segment])
      fail($sformatf("segment %0d live entry %h: age went back from %0d to %0d", segment, entry, age_seen[segment],
                     age));
    if (!age_seen.exists(segment) || age > age_seen[segment])
      age_seen[segment] = age;
  endfunction

endpackage
