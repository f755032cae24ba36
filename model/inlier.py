# ------------------------------------------------------------------
# inlier.py
# Inlier pass of the winner over all records
# ------------------------------------------------------------------
"""The winner is tested against records 0 .. N-1 in index order.

Every inlier adds one to the total (11 bits, at most 1,024). The first 256
inliers are listed, entry k at word k of the chosen list, as
[9:0] record index, [25:10] feature id and [31:26] zero. The listed count is
min(total, 256).
"""

from model import score

LIST_ENTRIES = 256


def list_entry(index, ident):
    return ((ident & 0xFFFF) << 10) | (index & 0x3FF)


def inlier_pass(hypothesis, records, thresh, zmin):
    """hypothesis: unpacked (rot, trans); records: unpacked, with id."""
    entries = []
    total = 0
    for index, record in enumerate(records):
        if score.is_inlier(hypothesis["rot"], hypothesis["trans"], record, thresh, zmin):
            total += 1
            if len(entries) < LIST_ENTRIES:
                entries.append(list_entry(index, record["id"]))
    return {"entries": entries, "total": total, "listed": len(entries)}
