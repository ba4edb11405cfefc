import klayout.db as db


def opened(region, width):
    half = width // 2
    return region.sized(-half).sized(half)


def split(low, high, longest, gap):
    length = high - low
    count = 1
    while (length - (count - 1) * gap) > count * longest:
        count += 1
    part = (length - (count - 1) * gap) // count
    return [(low + i * (part + gap), low + i * (part + gap) + part) for i in range(count)]


def pack(free, shortest, longest, gap, horizontal, grid):
    """Legal fill rectangles inside free, in database units: each side from
    shortest to longest, gap apart and on the grid. Channels along the
    layer's direction are cut across every longest + gap, so that a channel
    keeps its full height."""
    region = opened(free.merged(), shortest)
    if region.is_empty():
        return []
    frame = region.bbox()
    cuts = db.Region()
    pitch = longest + gap
    if horizontal:
        for x in range(frame.left + pitch - gap, frame.right, pitch):
            cuts.insert(db.Box(x, frame.bottom, x + gap, frame.top))
    else:
        for y in range(frame.bottom + pitch - gap, frame.top, pitch):
            cuts.insert(db.Box(frame.left, y, frame.right, y + gap))
    pieces = opened(region - cuts, shortest)

    boxes = []

    # each rectangle is snapped inwards, so that it only moves away from others
    def emit(box):
        if box.width() < shortest or box.height() < shortest:
            return
        for left, right in split(box.left, box.right, longest, gap):
            for bottom, top in split(box.bottom, box.top, longest, gap):
                snapped = db.Box(-(-left // grid) * grid, -(-bottom // grid) * grid,
                                 right // grid * grid, top // grid * grid)
                if snapped.width() >= shortest and snapped.height() >= shortest:
                    boxes.append(snapped)

    for polygon in pieces.rectangles().each():
        emit(polygon.bbox())

    # Other pieces are taken greedily: the largest rectangle of the piece,
    # then the rest of the piece cut back to the gap from it.
    for polygon in pieces.non_rectangles().each():
        rest = db.Region(polygon)
        while not rest.is_empty():
            best = largest(rest, shortest)
            if best is None:
                break
            emit(best)
            rest = opened(rest - db.Region(best).sized(gap), shortest)
            for part in rest.rectangles().each():
                emit(part.bbox())
            rest = rest.non_rectangles()
    return legal(boxes, free, gap)


def largest(region, shortest):
    """The largest rectangle in the region with both sides of at least
    shortest, over runs of horizontal slabs and of vertical ones."""
    best, best_area = None, 0
    for mode, turn in ((db.Polygon.TD_htrapezoids, False), (db.Polygon.TD_vtrapezoids, True)):
        slabs = []
        for slab in region.decompose_trapezoids_to_region(mode).each():
            box = slab.bbox()
            slabs.append((box.bottom, box.top, box.left, box.right) if not turn else
                         (box.left, box.right, box.bottom, box.top))
        above = {}
        for slab in slabs:
            above.setdefault(slab[0], []).append(slab)
        for low, high, start, end in slabs:
            runs = [(start, end, high)]
            while runs:
                left, right, top = runs.pop()
                if right - left < shortest:
                    continue
                if top - low >= shortest and (right - left) * (top - low) > best_area:
                    best_area = (right - left) * (top - low)
                    best = db.Box(left, low, right, top) if not turn else db.Box(low, left, top, right)
                for next_low, next_high, next_start, next_end in above.get(top, ()):
                    if next_start < right and next_end > left:
                        runs.append((max(left, next_start), min(right, next_end), next_high))
    return best


def legal(boxes, free, gap):
    """Boxes that lie inside free and keep the gap from every larger box.
    Pieces that an opening parted can come back closer than the gap."""
    shapes = db.Region()
    shapes.merged_semantics = False
    for box in boxes:
        shapes.insert(box)
    stray = set()
    beyond = shapes - free
    if not beyond.is_empty():
        for polygon in shapes.overlapping(beyond).each():
            stray.add(polygon.bbox())
    cell = 10 * gap + 1
    kept = {}
    result = []
    for box in sorted(boxes, key=lambda box: box.area(), reverse=True):
        if box in stray:
            continue
        reach = box.enlarged(gap, gap)
        keys = [(x, y) for x in range(reach.left // cell, reach.right // cell + 1)
                for y in range(reach.bottom // cell, reach.top // cell + 1)]
        if any(reach.overlaps(other) for key in keys for other in kept.get(key, ())):
            continue
        for key in keys:
            kept.setdefault(key, []).append(box)
        result.append(box)
    return result


def even_cuts(low, high, longest, gap, grid):
    """Where the gaps start that part low to high into equal pieces of at
    most longest, on the grid."""
    count = -(-(high - low + gap) // (longest + gap))
    part = (high - low - (count - 1) * gap) / count
    return [int(low + i * (part + gap) - gap) // grid * grid for i in range(1, count)]


def pack_polygons(free, shortest, longest, gap, horizontal, grid):
    """Legal fill polygons inside free, in database units, that follow its
    outline: each is at least shortest wide, lies in a box of at most longest
    a side and keeps the gap from the others. A piece whose box is too long is
    cut by gaps spaced evenly across it, along the layer's direction first.
    Pieces that an opening parted closer than the gap are cut back from the
    larger ones."""
    work = list(opened(free.merged(), shortest).each())
    pieces = []
    while work:
        polygon = work.pop()
        box = polygon.bbox()
        wide, tall = box.width() > longest, box.height() > longest
        if not wide and not tall:
            pieces.append(polygon)
            continue
        cuts = db.Region()
        if wide and (horizontal or not tall):
            for x in even_cuts(box.left, box.right, longest, gap, grid):
                cuts.insert(db.Box(x, box.bottom, x + gap, box.top))
        else:
            for y in even_cuts(box.bottom, box.top, longest, gap, grid):
                cuts.insert(db.Box(box.left, y, box.right, y + gap))
        work.extend(opened(db.Region(polygon) - cuts, shortest).each())

    cell = 10 * longest
    kept = {}
    result = []
    for polygon in sorted(pieces, key=lambda polygon: polygon.area(), reverse=True):
        reach = polygon.bbox().enlarged(gap, gap)
        keys = [(x, y) for x in range(reach.left // cell, reach.right // cell + 1)
                for y in range(reach.bottom // cell, reach.top // cell + 1)]
        near = db.Region()
        for key in keys:
            for other in kept.get(key, ()):
                if other.bbox().overlaps(reach):
                    near.insert(other)
        parts = [polygon]
        if not near.is_empty():
            parts = list(opened(db.Region(polygon) - near.sized(gap), shortest).each())
        for part in parts:
            result.append(part)
            box = part.bbox()
            for x in range(box.left // cell, box.right // cell + 1):
                for y in range(box.bottom // cell, box.top // cell + 1):
                    kept.setdefault((x, y), []).append(part)
    return checked(result, shortest, longest, gap)


def checked(polygons, shortest, longest, gap):
    """The polygons less those that the kit's width and space checks, which
    also measure across corners, or the box limit would find at fault. A
    staircase of squares that an opening keeps can be narrower across its
    step than either square."""
    region = db.Region()
    for polygon in polygons:
        region.insert(polygon)
    while True:
        markers = region.width_check(shortest).polygons(1) + region.space_check(gap).polygons(1)
        keep = [polygon for polygon in region.not_interacting(markers).each()
                if polygon.bbox().width() <= longest and polygon.bbox().height() <= longest]
        if len(keep) == region.count():
            return keep
        region = db.Region()
        for polygon in keep:
            region.insert(polygon)
