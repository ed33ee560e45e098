from dataclasses import dataclass, field

CTU_SIZE = 64
MAX_WIDTH_CTUS = 40
MAX_HEIGHT_CTUS = 25
ERROR_COUNT_MAX = 0xFFFF

CHROMA_TAPS = (-4, 36, 36, -4)

FILTER_MARGIN = 2

KIND_CU = 0
KIND_PU = 1

PART_2Nx2N = 0
PART_2NxN = 1
PART_Nx2N = 2

OK = None
OUTSIDE = "outside"
NOT_READY = "not_ready"


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def _field(value, bits, name, signed=False):
    value = int(value)
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError(f"{name}={value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


# command and word packing

def pack_cu(*, x, y, size, part=0, tu_depth=0, act=0, lossless=0, ibc=0, last=0):
    return (KIND_CU << 46
            | _field(last, 1, "last") << 15
            | _field(ibc, 1, "ibc") << 14
            | _field(lossless, 1, "lossless") << 13
            | _field(act, 1, "act") << 12
            | _field(tu_depth, 2, "tu_depth") << 10
            | _field(part, 2, "part") << 8
            | _field(size, 2, "size") << 6
            | _field(y, 3, "y") << 3
            | _field(x, 3, "x"))


def pack_pu(bv_x, bv_y):
    return (KIND_PU << 46
            | _field(bv_y, 14, "bv_y", signed=True) << 14
            | _field(bv_x, 14, "bv_x", signed=True))


def unpack_command(word):
    kind = (word >> 46) & 3
    if kind == KIND_PU:
        return {"kind": kind,
                "bv_x": _signed(word, 14),
                "bv_y": _signed(word >> 14, 14)}
    return {"kind": kind,
            "last": (word >> 15) & 1,
            "ibc": (word >> 14) & 1,
            "lossless": (word >> 13) & 1,
            "act": (word >> 12) & 1,
            "tu_depth": (word >> 10) & 3,
            "part": (word >> 8) & 3,
            "size": (word >> 6) & 3,
            "y": (word >> 3) & 7,
            "x": word & 7}


def pack_residual(samples):
    word = 0
    for c in range(3):
        for k in range(4):
            word |= _field(samples[c][k], 10, "residual", signed=True) << (40 * c + 10 * k)
    return word


def unpack_residual(word):
    return [[_signed(word >> (40 * c + 10 * k), 10) for k in range(4)] for c in range(3)]


def pack_word(samples):
    word = 0
    for c in range(3):
        for k in range(4):
            word |= _field(samples[c][k], 8, "sample") << (32 * c + 8 * k)
    return word


def unpack_word(data96):
    return [[(data96 >> (32 * c + 8 * k)) & 0xFF for k in range(4)] for c in range(3)]


# geometry

def z_index(column, row):
    index = 0
    for bit in range(6):
        index |= ((column >> bit) & 1) << (2 * bit)
        index |= ((row >> bit) & 1) << (2 * bit + 1)
    return index


def transform_size(cu_size, tu_depth):
    return max(4, min(32, cu_size >> tu_depth))


def transform_units(cu_size, tu_depth):
    size = transform_size(cu_size, tu_depth)
    count = cu_size // size
    cells = sorted(((i, j) for j in range(count) for i in range(count)), key=lambda cell: z_index(*cell))
    return [(i * size, j * size, size) for i, j in cells]


def walk_steps(cu_x, cu_y, cu_size, tu_depth):
    steps = []
    for dx, dy, size in transform_units(cu_size, tu_depth):
        for row in range(size):
            for column in range(0, size, 4):
                steps.append((cu_x + dx + column, cu_y + dy + row))
    return steps


def pu_rects(cu_x, cu_y, cu_size, part):
    half = cu_size // 2
    if part == PART_2NxN:
        return [(cu_x, cu_y, cu_size, half), (cu_x, cu_y + half, cu_size, half)]
    if part == PART_Nx2N:
        return [(cu_x, cu_y, half, cu_size), (cu_x + half, cu_y, half, cu_size)]
    return [(cu_x, cu_y, cu_size, cu_size)]


def pu_count(part):
    return 1 if part == PART_2Nx2N else 2


def pu_of_step(x, y, cu_x, cu_y, cu_size, part):
    half = cu_size // 2
    if part == PART_2NxN:
        return int(y >= cu_y + half)
    if part == PART_Nx2N:
        return int(x >= cu_x + half)
    return 0


def reference_area(rect, bv_x, bv_y, chroma_420):
    x, y, width, height = rect
    x0 = x + bv_x
    y0 = y + bv_y
    x1 = x0 + width - 1
    y1 = y0 + height - 1
    if chroma_420 and bv_x & 1:
        x0 -= FILTER_MARGIN
        x1 += FILTER_MARGIN
    if chroma_420 and bv_y & 1:
        y0 -= FILTER_MARGIN
        y1 += FILTER_MARGIN
    return x0, y0, x1, y1


def check_reference(area, ctu_x, ctu_y, cu_x, cu_y, width_ctus, height_ctus):
    # an area partly outside the picture is not also checked for readiness
    x0, y0, x1, y1 = area
    if x0 < 0 or y0 < 0 or x1 >= width_ctus * CTU_SIZE or y1 >= height_ctus * CTU_SIZE:
        return OUTSIDE

    # raster order is monotone in both coordinates, so the bottom-right CTU is the latest
    current = ctu_y * width_ctus + ctu_x
    if (y1 // CTU_SIZE) * width_ctus + x1 // CTU_SIZE > current:
        return NOT_READY

    cu_block = z_index((cu_x % CTU_SIZE) // 8, (cu_y % CTU_SIZE) // 8)
    for px, py in ((x0, y0), (x1, y1)):
        if px // CTU_SIZE == ctu_x and py // CTU_SIZE == ctu_y:
            if z_index((px % CTU_SIZE) // 8, (py % CTU_SIZE) // 8) >= cu_block:
                return NOT_READY
    return OK


def in_window(area, ctu_x, ctu_y):
    x0, y0, x1, y1 = area
    first = ctu_x - 1 if ctu_x > 0 else ctu_x
    return (y0 // CTU_SIZE == ctu_y and y1 // CTU_SIZE == ctu_y
            and x0 // CTU_SIZE >= first and x1 // CTU_SIZE <= ctu_x)


def outside_window(area, ctu_x, ctu_y):
    x0, y0, x1, y1 = area
    if y1 // CTU_SIZE < ctu_y:
        return True
    first = ctu_x - 1 if ctu_x > 0 else ctu_x
    return y0 // CTU_SIZE >= ctu_y and x1 // CTU_SIZE < first


# picture

class Picture:
    def __init__(self, width_ctus, height_ctus, chroma_420):
        self.width = width_ctus * CTU_SIZE
        self.height = height_ctus * CTU_SIZE
        self.chroma_420 = chroma_420
        self.planes = []
        self.known = []
        for c in range(3):
            width, height = self.plane_size(c)
            self.planes.append([bytearray(width) for _ in range(height)])
            self.known.append([bytearray(width) for _ in range(height)])

    def plane_size(self, component):
        if self.chroma_420 and component > 0:
            return self.width // 2, self.height // 2
        return self.width, self.height

    def sample(self, component, x, y):
        return self.planes[component][y][x]

    def group(self, component, x_group, row):
        line = self.planes[component][row]
        return list(line[4 * x_group:4 * x_group + 4])

    def fill_beats(self, chroma, x_group, row, count):
        beats = []
        for g in range(x_group, x_group + count):
            samples = [[0] * 4 for _ in range(3)]
            if not self.chroma_420:
                components = (0, 1, 2)
            elif chroma:
                components = (1, 2)
            else:
                components = (0,)
            for c in components:
                samples[c] = self.group(c, g, row)
            beats.append(pack_word(samples))
        return beats


# reconstruction arithmetic

def inverse_act(r_y, r_cg, r_co, lossless):
    if lossless:
        t = r_y - (r_cg >> 1)
        r_g = t + r_cg
        r_b = t - (r_co >> 1)
        r_r = r_b + r_co
    else:
        t = r_y - r_cg
        r_g = r_y + r_cg
        r_b = t - r_co
        r_r = t + r_co
    return r_g, r_b, r_r


def chroma_predict(plane, known, u, v, bv_x, bv_y):
    ix = u + (bv_x >> 1)
    iy = v + (bv_y >> 1)
    odd_x = bv_x & 1
    odd_y = bv_y & 1
    columns = range(ix - 1, ix + 3) if odd_x else range(ix, ix + 1)
    rows = range(iy - 1, iy + 3) if odd_y else range(iy, iy + 1)
    is_known = all(known[r][c] for r in rows for c in columns)

    if not odd_x and not odd_y:
        return plane[iy][ix], is_known
    if odd_x and not odd_y:
        h = sum(t * plane[iy][c] for t, c in zip(CHROMA_TAPS, columns))
        return clip((h + 32) >> 6), is_known
    if odd_y and not odd_x:
        g = sum(t * plane[r][ix] for t, r in zip(CHROMA_TAPS, rows))
        return clip((g + 32) >> 6), is_known
    h = [sum(t * plane[r][c] for t, c in zip(CHROMA_TAPS, columns)) for r in rows]
    total = sum(t * value for t, value in zip(CHROMA_TAPS, h))
    return clip(((total >> 6) + 32) >> 6), is_known


@dataclass
class ModelResult:
    words: list = field(default_factory=list)
    err_outside: bool = False
    err_not_ready: bool = False
    err_command: bool = False
    error_count: int = 0
    ctu_count: int = 0
    picture: Picture = None


@dataclass
class CodingUnit:
    fields: dict
    ctu_x: int
    ctu_y: int
    vectors: list


class IbcModel:
    def __init__(self, width_ctus: int, height_ctus: int, chroma_420: bool):
        self.size_error = False
        if not 1 <= width_ctus <= MAX_WIDTH_CTUS:
            width_ctus = 1
            self.size_error = True
        if not 1 <= height_ctus <= MAX_HEIGHT_CTUS:
            height_ctus = 1
            self.size_error = True
        self.width_ctus = width_ctus
        self.height_ctus = height_ctus
        self.chroma_420 = bool(chroma_420)

    def run(self, commands: list[int], residuals: list[int]) -> ModelResult:
        self.result = ModelResult(err_command=self.size_error)
        self.picture = Picture(self.width_ctus, self.height_ctus, self.chroma_420)
        self.result.picture = self.picture
        self.residuals = iter(residuals)
        self.ctu = 0
        total_ctus = self.width_ctus * self.height_ctus
        pending = None

        for word in commands:
            if self.ctu >= total_ctus:
                break
            kind = (word >> 46) & 3

            if kind == KIND_PU:
                if pending is None:
                    self.result.err_command = True
                    continue
                command = unpack_command(word)
                pending.vectors.append((command["bv_x"], command["bv_y"]))
                if len(pending.vectors) == pu_count(pending.fields["part"]):
                    self._process(pending)
                    pending = None
                continue

            if kind != KIND_CU:
                self.result.err_command = True
                continue

            # A unit cut short by the next CU command is dropped. Its last bit still
            # closes the CTU, as for every dropped unit, to keep the CTU position in
            # step with the parser.
            if pending is not None:
                self.result.err_command = True
                self._close_ctu(pending.fields["last"])
                pending = None
                if self.ctu >= total_ctus:
                    break

            command = unpack_command(word)
            cu_size = 8 << command["size"]
            fits = command["x"] * 8 + cu_size <= CTU_SIZE and command["y"] * 8 + cu_size <= CTU_SIZE
            if command["part"] == 3 or not fits:
                self.result.err_command = True
                self._close_ctu(command["last"])
                continue

            unit = CodingUnit(command, self.ctu % self.width_ctus, self.ctu // self.width_ctus, [])
            if command["ibc"]:
                pending = unit
            else:
                self._process(unit)

        return self.result

    def _close_ctu(self, last):
        if last:
            self.ctu += 1
            self.result.ctu_count += 1

    def _process(self, unit):
        fields = unit.fields
        cu_size = 8 << fields["size"]
        cu_x = unit.ctu_x * CTU_SIZE + fields["x"] * 8
        cu_y = unit.ctu_y * CTU_SIZE + fields["y"] * 8
        ibc = bool(fields["ibc"])
        act = ibc and bool(fields["act"]) and not self.chroma_420

        # reference checks, one per prediction unit
        in_error = []
        if ibc:
            for rect, (bv_x, bv_y) in zip(pu_rects(cu_x, cu_y, cu_size, fields["part"]), unit.vectors):
                area = reference_area(rect, bv_x, bv_y, self.chroma_420)
                error = check_reference(area, unit.ctu_x, unit.ctu_y, cu_x, cu_y,
                                        self.width_ctus, self.height_ctus)
                if error == OUTSIDE:
                    self.result.err_outside = True
                elif error == NOT_READY:
                    self.result.err_not_ready = True
                if error is not OK:
                    self.result.error_count = min(self.result.error_count + 1, ERROR_COUNT_MAX)
                in_error.append(error is not OK)

        for x, y in walk_steps(cu_x, cu_y, cu_size, fields["tu_depth"]):
            try:
                residual = unpack_residual(next(self.residuals))
            except StopIteration:
                raise ValueError(f"residual stream ends before step ({x}, {y})") from None
            if ibc:
                pu = pu_of_step(x, y, cu_x, cu_y, cu_size, fields["part"])
                vector = None if in_error[pu] else unit.vectors[pu]
            else:
                vector = None
            trusted = not ibc or vector is not None
            samples, known = self._reconstruct(x, y, vector, residual, act, bool(fields["lossless"]), trusted)
            self.result.words.append((x // 4, y, pack_word(samples), known))

        self._close_ctu(fields["last"])

    def _reconstruct(self, x, y, vector, residual, act, lossless, trusted):
        picture = self.picture
        samples = [[0] * 4 for _ in range(3)]
        all_known = trusted

        if act:
            converted = [inverse_act(residual[0][k], residual[1][k], residual[2][k], lossless) for k in range(4)]
            residual = [[converted[k][c] for k in range(4)] for c in range(3)]

        # luma, and every component in 4:4:4
        components = (0,) if self.chroma_420 else (0, 1, 2)
        for c in components:
            plane = picture.planes[c]
            known = picture.known[c]
            for k in range(4):
                if vector is None:
                    prediction, is_known = 0, True
                else:
                    sx, sy = x + k + vector[0], y + vector[1]
                    prediction, is_known = plane[sy][sx], bool(known[sy][sx])
                samples[c][k] = clip(prediction + residual[c][k])
                all_known &= is_known

        # 4:2:0 chroma on even rows
        if self.chroma_420 and y % 2 == 0:
            v = y // 2
            for c in (1, 2):
                plane = picture.planes[c]
                known = picture.known[c]
                for k in range(2):
                    u = x // 2 + k
                    if vector is None:
                        prediction, is_known = 0, True
                    else:
                        prediction, is_known = chroma_predict(plane, known, u, v, vector[0], vector[1])
                    samples[c][k] = clip(prediction + residual[c][k])
                    all_known &= is_known

        self._store(x, y, samples, all_known)
        return samples, all_known

    def _store(self, x, y, samples, is_known):
        picture = self.picture
        flag = 1 if is_known else 0
        for k in range(4):
            picture.planes[0][y][x + k] = samples[0][k]
            picture.known[0][y][x + k] = flag
        if not self.chroma_420:
            for c in (1, 2):
                for k in range(4):
                    picture.planes[c][y][x + k] = samples[c][k]
                    picture.known[c][y][x + k] = flag
        elif y % 2 == 0:
            for c in (1, 2):
                for k in range(2):
                    picture.planes[c][y // 2][x // 2 + k] = samples[c][k]
                    picture.known[c][y // 2][x // 2 + k] = flag
