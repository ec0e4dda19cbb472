from dataclasses import dataclass

from .packets import FLAG_DETECTED, FLAG_INVALID_ENTRY, FLAG_SHORT_GUARD
from .peak import detected

GUARD_MIN = {3: 3500, 2: 4800}


@dataclass
class SlotPlan:
    search: bool
    flags: int
    keeps_time: bool     # the slot still runs its guard and burst time


def plan_slot(entry_valid, record_valid, guard, multipliers=3):
    """Decision at the slot start. A short guard with an invalid record sets both flags."""
    if not entry_valid:
        return SlotPlan(False, FLAG_INVALID_ENTRY, False)
    flags = 0
    if not record_valid:
        flags |= FLAG_INVALID_ENTRY
    if guard < GUARD_MIN[multipliers]:
        flags |= FLAG_SHORT_GUARD
    return SlotPlan(flags == 0, flags, True)


def result_flags(plan, peak_metric=0, metric_sum=0, threshold=0):
    if not plan.search:
        return plan.flags
    return FLAG_DETECTED if detected(peak_metric, metric_sum, threshold) else 0


def write_back(tracked, slot_link, read_grant, write_grant, loads):
    """Whether the slot writes its record back.

    loads holds (link, grant cycle) of every link-table load. A load of the slot's link
    whose grant falls after the read grant and before the write-back grant cancels it.
    """
    if not tracked:
        return False
    return not any(link == slot_link and read_grant < grant < write_grant for link, grant in loads)


def next_slot(slot, last_slot, run):
    if not run:
        return None
    return 0 if slot >= last_slot else slot + 1
