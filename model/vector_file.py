"""Vector file reader"""

MASK64 = (1 << 64) - 1


def signed(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (64 * index)
    width = 64 * len(words)
    return value - (1 << width) if value >> (width - 1) else value


def read(path):
    # Return the records of a vector file as dictionaries.
    words = []
    for line in open(path):
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    records = []
    index = 0
    limbs = None
    while index < len(words):
        header = words[index]
        index += 1
        kind = header >> 56
        if kind == 0x00:
            return records
        if kind == 0x01:
            limbs = (header >> 48) & 0xff
            iterations = header & 0xffffffff
            discriminant = signed(words[index:index + limbs])
            bound = signed(words[index + limbs:index + 2 * limbs])
            index += 2 * limbs
            records.append({"kind": "config", "limbs": limbs, "iterations": iterations,
                            "discriminant": discriminant, "bound": bound})
        elif kind == 0x02:
            count = (header >> 48) & 0xff
            tag = (header >> 40) & 0xff
            error = bool((header >> 32) & 1)
            data = words[index:index + count]
            expected = words[index + count:index + count + 3 * limbs]
            index += count + 3 * limbs
            records.append({"kind": "form", "tag": tag, "error": error, "input": data,
                            "expected": expected})
        else:
            raise ValueError(f"{path}: unknown record kind {kind:#x}")
    raise ValueError(f"{path}: no end record")
