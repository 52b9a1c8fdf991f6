"""Which gain factors can expose a lost carry in the gain multiplier's adder (level 3, bit 9)."""
# The gain is bits 31:14 of factor x SCALE. With the level-3 generate term of bit 9 held at 0, a
# carry can be lost into product bit 26 only when the low 26 bits of the product are 0 or 1, so
# only those (factor, SCALE) pairs are tried, for every 16-bit factor.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import booth_model
import cordoba_model

changed = []
for factor in range(1 << 16):
    scales = set()
    if factor == 0:
        scales.update(range(1 << 16))
    else:
        trailing = (factor & -factor).bit_length() - 1
        if 26 - trailing <= 16:
            scales.update(range(0, 1 << 16, 1 << (26 - trailing)))
        if factor & 1:
            for high in range(64):
                product = 1 + (high << 26)
                if product % factor == 0 and product // factor < (1 << 16):
                    scales.add(product // factor)
    for scale in scales:
        if (factor * scale) >> 14 != booth_model.multiply(factor, scale, 16, 16, forced=(3, 9, 0)) >> 14:
            changed.append(factor)
            break

smallest = min(cordoba_model.exp_factor(y) for y in range(1 << 17))
print("factors whose gain changes:", sorted(set(changed)))
print("smallest factor the exponential unit gives:", smallest)
sys.exit(0 if all(factor < smallest for factor in changed) else 1)
