# The cut of the release of waiting sets (design specification, section Drain pipeline), read by
# eco/cone_patch.py --cut: for each way of each bank, the miss-candidate and skip terms of the routed base and the
# terms that replace them, over the drain's registers. The new terms are written from the base's own terms, so
# that the patch reuses their nets; the patch is proved against the synthesized netlist of the changed RTL.
#   Candidate: an absent way is no candidate while its set waits and the other valid way hits a slot that is not
#   INVALID (that is, the other way is not absent) or has merged.
#   Skip: for a waiting set whose other way has merged, way_may_skip holds and a moving way is skipped already, so
#   the change adds the open ways that do not hit.

# the equality vectors are drawn sparse, so that absent ways and their candidates come true on the patterns
SPARSE = ("u_drain.set_equal_q[",)

BANKS = 4
SLOTS = 16


def cuts(terms):
    def bit(name, index):
        return terms.register("u_drain.%s[%d]" % (name, index))

    # slot states: INVALID 0, LOADING 1, VALID 2, EVICTING 3
    valid = [bit("slot_state_q", 2 * s + 1) & ~bit("slot_state_q", 2 * s) for s in range(SLOTS)]
    moving = [bit("slot_state_q", 2 * s) for s in range(SLOTS)]
    for b in range(BANKS):
        hit = []
        moved = []
        absent = []
        for w in range(2):
            equal = [bit("set_equal_q", 32 * b + 16 * w + s) for s in range(SLOTS)]
            hit.append(terms.any_of(*[equal[s] & valid[s] for s in range(SLOTS)]))
            moved.append(terms.any_of(*[equal[s] & moving[s] for s in range(SLOTS)]))
            absent.append(~hit[w] & ~moved[w])
        wait = bit("set_wait_q", b)
        for w in range(2):
            o = 1 - w
            opened = terms.all_of(bit("set_valid_q", b), bit("set_known_q", b), bit("set_way_valid_q", 2 * b + w),
                                  ~bit("set_issued_q", 2 * b + w), ~bit("set_skipped_q", 2 * b + w),
                                  ~bit("set_claimed_q", 2 * b + w))
            merged_other = bit("set_merged_q", 2 * b + o)
            may_skip = ~wait | merged_other
            candidate = opened & absent[w] & ~bit("set_parked_q", 2 * b + w)
            partner_merges = bit("set_way_valid_q", 2 * b + o) & (~absent[o] | merged_other)
            skip = opened & moved[w] & may_skip
            yield "candidate %d.%d" % (b, w), candidate, candidate & ~(wait & partner_merges)
            yield "skip %d.%d" % (b, w), skip, skip | (opened & wait & merged_other & ~hit[w])
