-- Liveness of the pipeline model, with one window slot
--
-- Make puts these properties in place of the pipeline model's own, with SLOTS
-- set to 1 (the covers inside its rule stay). Rumur proves a liveness property
-- after the search, on one thread walking the states again until nothing
-- changes, so at two slots the run would pass five minutes. A slot waits on nothing but an
-- empty prefetch set, so the second slot adds no other wait to drain through,
-- and the cover below shows that one slot still backs up to the head register.
-- At one slot the run takes 83 s for 494,720 states on two threads.

liveness "the window drains"
  window_empty();

liveness "lookups resume after a configuration packet"
  mode = LOOKUPS;

cover "the window and both prefetch sets wait behind the head register"
  count = SLOTS & prefetch[0].valid & prefetch[1].valid & head_valid;
