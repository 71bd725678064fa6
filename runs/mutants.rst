Mutants and the tests that answer them
======================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of them. The first draw at the top caught 22 of 30 and 17 of 20, and the engine's, tested where it stands, 18 of 30 with the workload run alone and 22 of 30 with every run.

Three rounds of bench work followed. The engine's design description was given every run of the top bench instead of the workload alone. The protocol models' counterexamples became three runs (refresh, clk_reset_table, apb_reset_table). A twelfth run, readback, answers four survivors that changed observable behaviour:

=====  ==============================================  ===================================================
Draw   Mutant                                          Check in the readback run
=====  ==============================================  ===================================================
7      APB ready not reset by presetn                  a STATUS read offered while presetn is low gets no
                                                       ready, and the next access waits for its own answer
8      QC1 write enable stuck at 1                     write queue 256 + k, then k, and read both back
11     one bit of cache entry 4 inverted               sixteen nodes per engine fill every cache entry,
                                                       three rounds of candidates, each node read back
23     one bit of REFRESH_PERIOD stuck at 1            patterns written to both control registers and read
                                                       back
=====  ==============================================  ===================================================

With these the top catches 26 of 30 and 17 of 20 (build of commit b971eac). The survivors left at the top change no output under traffic that the interface allows, for these reasons, each confirmed by probing the clean design across all twelve runs:

- the abandon flag of the clk side of the handshake matters only if the request falls and rises again while a table command is with its engine, which lasts at most 14.1 ns, against at least 30 ns for a pclk reset and a new access;
- contexts 4 and 5 are never allocated, because operations enter at least two cycles apart, a context is freed as it leaves E7 and allocation takes the lowest free one, so at most four are busy at THREADS 6;
- an invalid cache entry is looked up only in the restamp pass after a reset, whose restamp ignores the looked-up last;
- a table command issued with operations still outstanding finds them through the cache forwarding, which gives the order the interface allows, only earlier;
- the request value register reloads pwdata, which APB holds steady through the transfer.

The engine's draw still catches 21 or 22 of 30. Its survivors are of the same kinds (contexts 4 and 5, table-code bits only table operations read, write data of lanes without a write enable, the dependency list read only after allocation) plus two cache entries that stay valid across a clk reset. Those two could be reached only by a candidate dropped by a clk reset between E6 and E8, and the interface now states that such a candidate may have charged some of its levels. The engine's mutant item stays open in signoff/pending.
