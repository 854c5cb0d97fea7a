# Cut-through result ownership

from bisect import bisect_right
from dataclasses import dataclass

from .constants import CUT_WIDTHS, PAGE_HEADER_BYTES, PAGE_PACKED, RESULT_HEADER_BYTES

UNKNOWN = -1


@dataclass
class CutFrame:
    """One run of a host frame's cut-through bytes: the host frame that owns
    them (counted from the chunk's first frame), the first byte's offset in the
    chunk's result stream (UNKNOWN in an aborted chunk) and the byte count. A
    held run ends at a page of another kind in its host frame, and its bytes
    leave in the open result frame."""
    frame: int
    offset: int
    length: int
    held: bool = False


def is_cut_page(page):
    return page.page_type == PAGE_PACKED and page.parameter in CUT_WIDTHS


def result_length(page):
    return RESULT_HEADER_BYTES + (page.count + 7) // 8


def input_position(page, index):
    """Stream offset of the input byte that decides which frame owns result byte index."""
    if index < RESULT_HEADER_BYTES:
        return page.header_start + PAGE_HEADER_BYTES - 1
    body_index = index - RESULT_HEADER_BYTES
    if page.parameter == 2:
        body_index = min(2 * body_index + 1, page.body_length - 1)
    return page.body_start + body_index


def first_at_or_after(page, low, high, position):
    """Smallest result index in [low, high) whose input byte is at or after position."""
    while low < high:
        middle = (low + high) // 2
        if input_position(page, middle) >= position:
            high = middle
        else:
            low = middle + 1
    return low


def cut_frames(pages, boundaries, walked, result_sizes=None, run_end=0):
    """Cut-through frames of one chunk in send order, one per run that is not held."""
    return [run for run in cut_runs(pages, boundaries, walked, result_sizes, run_end)
            if not run.held]


def cut_runs(pages, boundaries, walked, result_sizes=None, run_end=0):
    """Runs of cut-through bytes of one chunk in stream order.

    pages are the parser's pages, boundaries the stream offset where each host
    frame of the chunk starts followed by the stream length, and walked the
    number of frames that the parser walked whole. run_end is the stream offset
    of the last data page decision that ended a run, whose bytes leave even when
    the chunk closes later in the same host frame. result_sizes gives every
    data page's result length in a good chunk and is None otherwise.

    A host frame's owned bytes are cut into runs at every other data page. A run
    that another run of the same host frame follows is held, and so is every
    run of the frame in which the chunk closes: their bytes join the open
    result frame. The last run of a frame walked whole ends a cut-through
    frame, which may also carry the result bytes before the run that are still
    in the open result frame.
    """
    limit = max(boundaries[min(walked, len(boundaries) - 1)], run_end)
    frames = []
    offset = 0
    joined = False
    for number, page in enumerate(pages[2:]):
        if not is_cut_page(page):
            joined = False
            if result_sizes is not None:
                offset += result_sizes[number]
            continue

        # Split the page's result bytes at every frame boundary
        total = result_length(page)
        index = 0
        while index < total:
            position = input_position(page, index)
            if position >= limit:
                break
            owner = bisect_right(boundaries, position) - 1
            end = first_at_or_after(page, index, total, min(boundaries[owner + 1], limit))
            start = offset + index if result_sizes is not None else UNKNOWN
            if joined and frames[-1].frame == owner:
                frames[-1].length += end - index
            else:
                if frames and frames[-1].frame == owner:
                    frames[-1].held = True
                frames.append(CutFrame(owner, start, end - index, owner >= walked))
            joined = True
            index = end
        if index < total:
            break
        offset += total
    return frames

