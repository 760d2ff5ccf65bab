bench-1: cycles per completion
==============================

Commit d673098, ``signoff run --only lock,design,bench``: all eleven runs
passed, but the workload measured::

    FIGURE cycles_per_message 4.000
    FIGURE cycles_per_completion 6.000

against the specification's limit of 4.0 for both. With completions offered
back to back, ``rp_cpl_ready`` was high one cycle in six.

Every accepted completion held 32 entries of the retirement FIFO's room until
its row was registered, five cycles after acceptance, so two completions in the
pipeline took all 64 entries and a single free still waiting in the FIFO closed
the port: accept, accept, skip. The room rule now counts an earlier completion
by the set bits of its vector, which bound the entries it can push, and keeps
32 for the new one, so the rule still holds for two full vectors (R9). A third
group register lets a completion through in every frame while each frees up to
four ITags.

After the fix the same runs measured 4.000 cycles per message and per
completion, and 6,410 cycles of BIST.
