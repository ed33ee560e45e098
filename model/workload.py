import random

from ibc_model import (CTU_SIZE, OK, PART_2Nx2N, PART_2NxN, PART_Nx2N, check_reference, in_window,
                       outside_window, pack_cu, pack_pu, pack_residual, pu_rects, reference_area,
                       unpack_command, walk_steps)

DIRECT = "direct"
WINDOW = "window"
FAR = "far"

DEFAULTS = {
    "shares": {DIRECT: 0.25, WINDOW: 0.55, FAR: 0.20},
    "previous_share": 0.10,
    "split": (0.70, 0.60, 0.50),
    "part_shares": (0.60, 0.20, 0.20),
    "odd_share": 0.30,
    "tu_depths": (0, 0, 1, 1, 2, 3),
    "act_share": 0.30,
    "lossless_share": 0.15,
    "clip_share": 0.03,
    "tries": 32,
    "junk": True,
}


def make_stream(width_ctus, height_ctus, chroma_420, seed, kind="workload", **options):
    """Return (commands, residuals) for one picture.

    kind="workload" draws coding units by area in the shares of direct units,
    IBC units whose reference lies in the window and IBC units whose reference
    lies outside it. Options:

    shares          dict of area shares for "direct", "window" and "far"
                    (default 0.25, 0.55, 0.20)
    previous_share  chance that a window unit points its vector at the coding
                    unit decoded just before it (default 0.10). Window draws
                    land on that unit too, so about a tenth of all IBC units
                    reference it.
    split           probabilities of splitting a 64, 32 and 16 coding block
                    (default 0.70, 0.60, 0.50)
    part_shares     shares of 2Nx2N, 2NxN and Nx2N among IBC units
    odd_share       4:2:0 only, chance of an odd vector component (default 0.30)
    tu_depths       tu_depth values drawn from with equal chance, so repeats
                    weight a depth (default 0, 0, 1, 1, 2, 3)
    act_share       4:4:4 only, chance of act on an IBC unit (default 0.30)
    lossless_share  chance of lossless on an IBC unit (default 0.15)
    clip_share      chance of a large IBC residual that forces clipping
    tries           vector draws per prediction unit before falling back to a
                    direct unit (default 32)
    junk            fill the residual fields that the block ignores with random
                    values (default True)

    kind="directed" takes the coding units from the option ctus, a list with
    one entry per CTU in raster order. Each entry is a list of (cu, vectors)
    in decoding order, where cu is a dict of pack_cu keyword arguments and
    vectors a list of (bv_x, bv_y), one per prediction unit. The last coding
    unit of each CTU gets last=1 unless the dict sets it. Residuals are drawn
    as for the workload, or taken from the option residual, a function
    (x, y, cu) returning the three lists of four samples of pack_residual.
    """
    settings = dict(DEFAULTS)
    settings.update(options)
    generator = _Generator(width_ctus, height_ctus, chroma_420, random.Random(seed), settings)
    if kind == "workload":
        generator.workload()
    elif kind == "directed":
        generator.directed(options["ctus"], options.get("residual"))
    else:
        raise ValueError(f"unknown stream kind {kind!r}")
    return generator.commands, generator.residuals


class _Generator:
    def __init__(self, width_ctus, height_ctus, chroma_420, rng, settings):
        self.width_ctus = width_ctus
        self.height_ctus = height_ctus
        self.chroma_420 = chroma_420
        self.rng = rng
        self.settings = settings
        self.commands = []
        self.residuals = []
        self.area = {DIRECT: 0, WINDOW: 0, FAR: 0}
        self.previous = None
        self.decoded = {}
        self.phase = [rng.randrange(512) for _ in range(3)]

    # coding tree

    def split_tree(self, x, y, size):
        chances = {64: 0, 32: 1, 16: 2}
        if size > 8 and self.rng.random() < self.settings["split"][chances[size]]:
            half = size // 2
            blocks = []
            for dy in (0, half):
                for dx in (0, half):
                    blocks += self.split_tree(x + dx, y + dy, half)
            return blocks
        return [(x, y, size)]

    def choose_category(self, cu_area):
        shares = self.settings["shares"]
        total = sum(self.area.values()) + cu_area
        weights = [max(shares[name] * total - self.area[name], 0.01 * cu_area) for name in (DIRECT, WINDOW, FAR)]
        return self.rng.choices((DIRECT, WINDOW, FAR), weights)[0]

    def workload(self):
        for ctu in range(self.width_ctus * self.height_ctus):
            ctu_x, ctu_y = ctu % self.width_ctus, ctu // self.width_ctus
            blocks = self.split_tree(0, 0, CTU_SIZE)
            for index, (x, y, size) in enumerate(blocks):
                last = int(index == len(blocks) - 1)
                self.workload_unit(ctu_x, ctu_y, x, y, size, last)

    def workload_unit(self, ctu_x, ctu_y, x, y, size, last):
        rng = self.rng
        settings = self.settings
        cu_x, cu_y = ctu_x * CTU_SIZE + x, ctu_y * CTU_SIZE + y
        category = self.choose_category(size * size)
        fields = {"x": x // 8, "y": y // 8, "size": size.bit_length() - 4, "last": last,
                  "tu_depth": rng.choice(settings["tu_depths"])}

        vectors = None
        if category != DIRECT:
            part = rng.choices((PART_2Nx2N, PART_2NxN, PART_Nx2N), settings["part_shares"])[0]
            rects = pu_rects(cu_x, cu_y, size, part)
            vectors = self.find_vectors(category, rects, ctu_x, ctu_y, cu_x, cu_y)
            if vectors is None:
                category = DIRECT

        if category != DIRECT:
            fields.update(ibc=1, part=part,
                          act=int(not self.chroma_420 and rng.random() < settings["act_share"]),
                          lossless=int(rng.random() < settings["lossless_share"]))
        self.area[category] += size * size
        self.emit(fields, vectors or [], ctu_x, ctu_y)

    # vectors

    def find_vectors(self, category, rects, ctu_x, ctu_y, cu_x, cu_y):
        rng = self.rng
        if category == WINDOW and self.previous is not None and rng.random() < self.settings["previous_share"]:
            bv_x, bv_y = self.previous[0] - cu_x, self.previous[1] - cu_y
            if all(self.usable(WINDOW, rect, bv_x, bv_y, ctu_x, ctu_y, cu_x, cu_y) for rect in rects):
                return [(bv_x, bv_y)] * len(rects)

        vectors = []
        for rect in rects:
            for _ in range(self.settings["tries"]):
                bv_x, bv_y = self.draw_vector(category, rect, ctu_x, ctu_y)
                if self.usable(category, rect, bv_x, bv_y, ctu_x, ctu_y, cu_x, cu_y):
                    vectors.append((bv_x, bv_y))
                    break
            else:
                return None
        return vectors

    def draw_vector(self, category, rect, ctu_x, ctu_y):
        rng = self.rng
        x, y, width, height = rect
        if category == WINDOW:
            blocks = self.decoded.get((ctu_x, ctu_y), []) + self.decoded.get((ctu_x - 1, ctu_y), [])
            if not blocks:
                return 0, 0
            left, top, _ = rng.choice(blocks)
            if rng.random() < 0.5:
                left += rng.randrange(-8, 9)
                top += rng.randrange(-8, 9)
        else:
            targets = [(ctu_x + d, ctu_y - 1) for d in (-2, -1, -1, 0, 0, 0, 1, 1, 2)]
            targets += [(ctu_x - 2, ctu_y), (ctu_x - 2, ctu_y), (ctu_x - 3, ctu_y), (ctu_x, ctu_y - 2)]
            target_x, target_y = rng.choice(targets)
            left = target_x * CTU_SIZE + rng.randrange(CTU_SIZE - width + 1)
            top = target_y * CTU_SIZE + rng.randrange(CTU_SIZE - height + 1)

        bv_x, bv_y = left - x, top - y
        if self.chroma_420:
            bv_x = self.parity(bv_x)
            bv_y = self.parity(bv_y)
        return bv_x, bv_y

    def parity(self, value):
        odd = self.rng.random() < self.settings["odd_share"]
        if bool(value & 1) != odd:
            value += self.rng.choice((-1, 1))
        return value

    def usable(self, category, rect, bv_x, bv_y, ctu_x, ctu_y, cu_x, cu_y):
        area = reference_area(rect, bv_x, bv_y, self.chroma_420)
        if check_reference(area, ctu_x, ctu_y, cu_x, cu_y, self.width_ctus, self.height_ctus) is not OK:
            return False
        if category == WINDOW:
            return in_window(area, ctu_x, ctu_y)
        return outside_window(area, ctu_x, ctu_y)

    # directed units

    def directed(self, ctus, residual):
        for ctu, units in enumerate(ctus):
            ctu_x, ctu_y = ctu % self.width_ctus, ctu // self.width_ctus
            for index, (cu, vectors) in enumerate(units):
                fields = dict(cu)
                fields.setdefault("last", int(index == len(units) - 1))
                self.emit(fields, list(vectors), ctu_x, ctu_y, residual)

    # commands and residuals

    def emit(self, fields, vectors, ctu_x, ctu_y, residual=None):
        self.commands.append(pack_cu(**fields))
        for bv_x, bv_y in vectors:
            self.commands.append(pack_pu(bv_x, bv_y))

        size = 8 << fields["size"]
        cu_x = ctu_x * CTU_SIZE + fields["x"] * 8
        cu_y = ctu_y * CTU_SIZE + fields["y"] * 8
        fits = fields["x"] * 8 + size <= CTU_SIZE and fields["y"] * 8 + size <= CTU_SIZE
        if fields.get("part", 0) == 3 or not fits:
            return
        self.previous = (cu_x, cu_y)
        self.decoded.setdefault((ctu_x, ctu_y), []).append((cu_x, cu_y, size))
        for x, y in walk_steps(cu_x, cu_y, size, fields.get("tu_depth", 0)):
            if residual is not None:
                samples = residual(x, y, fields)
            elif fields.get("ibc"):
                samples = self.ibc_residual()
            else:
                samples = self.direct_residual(x, y)
            self.residuals.append(pack_residual(self.mask(samples, y)))

    def mask(self, samples, y):
        if not self.chroma_420:
            return samples
        samples = [list(samples[c]) for c in range(3)]
        junk = self.settings["junk"]
        for c in (1, 2):
            for k in range(4):
                if y % 2 or k >= 2:
                    samples[c][k] = self.rng.randrange(-512, 512) if junk else 0
        return samples

    def direct_residual(self, x, y):
        samples = []
        for c in range(3):
            row = []
            for k in range(4):
                ramp = (x + k) * (c + 1) + 2 * y + self.phase[c]
                value = abs(ramp % 512 - 256) + self.rng.randrange(-6, 7)
                row.append(min(max(value, 0), 255))
            samples.append(row)
        return samples

    def ibc_residual(self):
        rng = self.rng
        samples = []
        for _ in range(3):
            row = []
            for _ in range(4):
                if rng.random() < self.settings["clip_share"]:
                    row.append(rng.choice((-1, 1)) * rng.randrange(100, 300))
                elif rng.random() < 0.5:
                    row.append(0)
                else:
                    row.append(rng.randrange(-6, 7))
            samples.append(row)
        return samples


def area_shares(commands, chroma_420, width_ctus):
    """Return the luma area of direct, window and far units in a stream."""
    shares = {DIRECT: 0, WINDOW: 0, FAR: 0, "mixed": 0}
    ctu = 0
    index = 0
    while index < len(commands):
        fields = unpack_command(commands[index])
        index += 1
        size = 8 << fields["size"]
        ctu_x, ctu_y = ctu % width_ctus, ctu // width_ctus
        if fields["ibc"]:
            cu_x, cu_y = ctu_x * CTU_SIZE + fields["x"] * 8, ctu_y * CTU_SIZE + fields["y"] * 8
            for rect in pu_rects(cu_x, cu_y, size, fields["part"]):
                vector = unpack_command(commands[index])
                index += 1
                area = reference_area(rect, vector["bv_x"], vector["bv_y"], chroma_420)
                if in_window(area, ctu_x, ctu_y):
                    shares[WINDOW] += rect[2] * rect[3]
                elif outside_window(area, ctu_x, ctu_y):
                    shares[FAR] += rect[2] * rect[3]
                else:
                    shares["mixed"] += rect[2] * rect[3]
        else:
            shares[DIRECT] += size * size
        ctu += fields["last"]
    return shares
