import link_model
import rs_code


def _marker_fields(row):
    patterns = {word >> 8 for word in row}
    counts = {word & 0xF for word in row}
    numbers = [(word >> 4) & 0xF for word in row]
    if 0 in row or len(patterns) != 1 or len(counts) != 1 or len(set(numbers)) != len(row):
        return None
    return patterns.pop(), counts.pop(), numbers


def deinterleave(rows):
    """Four codewords from the data words of one read slot."""
    codewords = [[0] * rs_code.CODE_LENGTH for _ in range(link_model.CODEWORDS)]
    for word_index, row in enumerate(rows):
        for lane, word in enumerate(row):
            symbol = len(row) * word_index + lane
            for codeword in range(link_model.CODEWORDS):
                shift = rs_code.FIELD_BITS * (link_model.CODEWORDS - 1 - codeword)
                codewords[codeword][symbol] = (word >> shift) & (rs_code.FIELD_SIZE - 1)
    return codewords


def payload_samples(codewords):
    bits = []
    for codeword in codewords:
        for symbol in codeword[:rs_code.PAYLOAD_LENGTH]:
            bits.extend((symbol >> (rs_code.FIELD_BITS - 1 - k)) & 1 for k in range(rs_code.FIELD_BITS))
    samples = []
    for k in range(0, len(bits), link_model.SAMPLE_BITS):
        value = 0
        for bit in bits[k:k + link_model.SAMPLE_BITS]:
            value = (value << 1) | bit
        samples.append(value)
    return samples


def receive(rows, fill_code_at):
    """Find markers, check every codeword by its syndromes and drop fill samples.

    fill_code_at(row_index) gives the fill code of the group whose marker is in that row.
    """
    groups = []
    if not rows:
        return groups
    slot = rs_code.CODE_LENGTH // len(rows[0]) + 1
    index = 0
    while index + slot <= len(rows):
        fields = _marker_fields(rows[index])
        if fields is None:
            index += 1
            continue
        pattern, count, numbers = fields
        codewords = deinterleave(rows[index + 1:index + slot])
        valid = all(rs_code.is_codeword(codeword) for codeword in codewords)
        fill_code = fill_code_at(index)
        samples = [value for value in payload_samples(codewords) if value != fill_code] if valid else []
        groups.append({
            "row": index,
            "marker": pattern,
            "count": count,
            "lane_numbers": numbers,
            "valid": valid,
            "samples": samples,
        })
        index += slot
    return groups
