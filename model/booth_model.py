"""Bit-level copy of rtl/booth_multiplier.sv and its Kogge-Stone adder, with one adder term forced."""


def rows_after(rows):
    return 2 * (rows // 3) + rows % 3


def adder(a, b, width, forced=None):
    """Kogge-Stone sum; forced = (level, bit, value) replaces generate_bits[level][bit - 2^level]
    in the carry term of that bit."""
    mask = (1 << width) - 1
    generate = [(a & b) >> i & 1 for i in range(width)]
    propagate = [(a ^ b) >> i & 1 for i in range(width)]
    first_propagate = list(propagate)
    level = 0
    while (1 << level) < width:
        distance = 1 << level
        next_generate = list(generate)
        next_propagate = list(propagate)
        for i in range(distance, width):
            operand = generate[i - distance]
            if forced is not None and forced[0] == level and forced[1] == i:
                operand = forced[2]
            next_generate[i] = generate[i] | (propagate[i] & operand)
            next_propagate[i] = propagate[i] & propagate[i - distance]
        generate, propagate = next_generate, next_propagate
        level += 1
    carries = 0
    for i in range(width - 1):
        carries |= generate[i] << (i + 1)
    propagate_word = sum(bit << i for i, bit in enumerate(first_propagate))
    return (propagate_word ^ carries) & mask


def multiply(a, b, a_width, b_width, forced=None):
    width = a_width + b_width
    mask = (1 << width) - 1
    digits = b_width // 2 + 1
    b_extended = b << 1
    rows = []
    negative_bits = 0
    for j in range(digits):
        triplet = (b_extended >> (2 * j)) & 7
        one = (triplet >> 1 ^ triplet) & 1
        two = 1 if triplet in (3, 4) else 0
        negative = triplet >> 2 & 1
        selected = (a if one else 0) | ((a << 1) if two else 0)
        if negative:
            selected ^= (1 << (a_width + 1)) - 1
        row = ((1 - negative) << (a_width + 1)) | selected
        rows.append((row << (2 * j)) & mask)
        negative_bits |= negative << (2 * j)
    compensation = 0
    for j in range(digits):
        if a_width + 1 + 2 * j < width:
            compensation += 1 << (a_width + 1 + 2 * j)
    rows.append(((-compensation) & mask) | negative_bits)
    while len(rows) > 2:
        groups = len(rows) // 3
        next_rows = []
        for g in range(groups):
            x, y, z = rows[3 * g:3 * g + 3]
            next_rows.append(x ^ y ^ z)
            next_rows.append((((x & y) | (x & z) | (y & z)) << 1) & mask)
        next_rows.extend(rows[3 * groups:])
        rows = next_rows
    return adder(rows[0], rows[1], width, forced)
