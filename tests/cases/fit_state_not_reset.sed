# Bad input for test=fit_reset: the line-fit sequencer of rtl/ire_fit_engine.sv keeps its state through
# rst_smp_n, so a fit cut by the reset goes on after the release and lands in the snapshot.
/if (!rst_n) begin/{
n
s/^\( *\)state_q <= IDLE;/\1;/
}
