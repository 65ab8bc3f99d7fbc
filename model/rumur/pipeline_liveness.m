-- Liveness of the pipeline model, with one window slot
--
-- Make appends these properties to the pipeline model with SLOTS set to 1 and
-- its invariants and covers removed. Rumur proves a liveness property after the
-- search, one thread walking all states again until nothing changes, so at two
-- slots the proof passes five minutes. One slot still fills the window and both
-- prefetch sets behind a held head register, and a slot waits on nothing but
-- an empty set to fill.

liveness "the window drains"
  window_empty();

liveness "lookups resume after a configuration packet"
  mode = LOOKUPS;
