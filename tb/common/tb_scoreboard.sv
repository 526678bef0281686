// Record scoreboard: the records of each event are compared as a set
//
// Expected records come from the model, actual records from the output
// decoder. Within one event the order is free, so each actual record is
// matched against any unmatched expected record of its event under that
// record's mask. Records are four words {w0, w1, w2, w3}, a two-word record
// has w2 and w3 zero.
`timescale 1ns/1fs
module tb_scoreboard import tb_pkg::*; #(
  parameter string NAME = "scoreboard"
) ();

  typedef logic [143:0] rec_t;

  rec_t    exp_rec  [int][$];
  rec_t    exp_mask [int][$];
  rec_t    act_rec  [int][$];
  realtime act_time [int][$];

  int n_expected = 0;
  int n_actual = 0;
  int n_matched = 0;
  int n_missing = 0;
  int n_unexpected = 0;
  int max_print = 10;

  function automatic void add_expected(input int ev, input rec_t r, input rec_t mask = '1);
    exp_rec[ev].push_back(r);
    exp_mask[ev].push_back(mask);
    n_expected++;
  endfunction

  function automatic void add_actual(input int ev, input rec_t r);
    act_rec[ev].push_back(r);
    act_time[ev].push_back($realtime);
    n_actual++;
  endfunction

  function automatic string show(input rec_t r);
    return $sformatf("%09h %09h %09h %09h", r[143:108], r[107:72], r[71:36], r[35:0]);
  endfunction

  // Compare every event seen on either side; one check per event
  function automatic void compare_all();
    int keys [$];
    int printed = 0;
    foreach (exp_rec[ev]) keys.push_back(ev);
    foreach (act_rec[ev]) if (!exp_rec.exists(ev)) keys.push_back(ev);

    foreach (keys[i]) begin
      int ev = keys[i];
      rec_t er [$];
      rec_t em [$];
      rec_t ar [$];
      bit ok = 1;
      if (exp_rec.exists(ev)) begin
        er = exp_rec[ev];
        em = exp_mask[ev];
      end
      if (act_rec.exists(ev)) ar = act_rec[ev];

      for (int a = 0; a < ar.size(); a++) begin
        int hit = -1;
        for (int e = 0; e < er.size(); e++)
          if (((ar[a] ^ er[e]) & em[e]) == '0) begin
            hit = e;
            break;
          end
        if (hit >= 0) begin
          er.delete(hit);
          em.delete(hit);
          n_matched++;
        end else begin
          ok = 0;
          n_unexpected++;
          if (printed++ < max_print) $display("%s: event %0d unexpected record %s", NAME, ev, show(ar[a]));
        end
      end
      foreach (er[e]) begin
        ok = 0;
        n_missing++;
        if (printed++ < max_print) $display("%s: event %0d missing record %s", NAME, ev, show(er[e]));
      end
      check(ok, $sformatf("%s: event %0d records", NAME, ev));
    end
    $display("%s: %0d expected, %0d actual, %0d matched, %0d missing, %0d unexpected", NAME,
             n_expected, n_actual, n_matched, n_missing, n_unexpected);
  endfunction

endmodule
