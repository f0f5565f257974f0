# Bad case of the four-state run with traffic (make traffic-xcheck-bad): rtl/dbc_window.sv with the diagonal of
# the full age order left unassigned, so that nothing drives the bit that says whether an entry is older than
# itself. A two-valued simulator reads that bit as the 0 that the line assigns; the four-state run must fail.
s/^\( *\)older\[i\*DEPTH + j\] = 1'b0;$/\1;/
