# 8b/10b code tables

# 5b/6b codes (abcdei) for running disparity negative and positive
SIX_BIT = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]

# 3b/4b codes (fghj) for the running disparity after the six-bit block
FOUR_BIT = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
FOUR_BIT_ALTERNATE_7 = ("0111", "1000")

K28_5 = ("0011111010", "1100000101")


def _disparity(code):
    return 2 * code.count("1") - len(code)


def encode(byte, negative):
    """Return (ten-bit string, negative after) for a data byte."""
    low = byte & 31
    high = byte >> 5
    six = SIX_BIT[low][0 if negative else 1]
    if _disparity(six) != 0:
        negative = not negative
    if high == 7 and ((negative and low in (17, 18, 20)) or (not negative and low in (11, 13, 14))):
        four = FOUR_BIT_ALTERNATE_7[0 if negative else 1]
    else:
        four = FOUR_BIT[high][0 if negative else 1]
    if _disparity(four) != 0:
        negative = not negative
    return six + four, negative


def encode_comma(negative):
    code = K28_5[0 if negative else 1]
    return code, not negative


def valid_codes():
    codes = {K28_5[0], K28_5[1]}
    for byte in range(256):
        for negative in (True, False):
            codes.add(encode(byte, negative)[0])
    return codes


def invalid_code():
    """An invalid, balanced ten-bit code that keeps the decoded running disparity and forms no K28.5 with
    any character before it or a K28.5 after it."""
    codes = valid_codes()
    sixes = {code for pair in SIX_BIT for code in pair} | {K28_5[0][:6], K28_5[1][:6]}
    for value in range(1024):
        code = format(value, "010b")
        if code in codes or _disparity(code) != 0 or code[:6] in sixes:
            continue
        if code[6:] not in ("1001", "0101", "1010", "0110", "0000", "1111"):
            continue
        clean = True
        for before in codes:
            for after in K28_5:
                stream = before + code + after
                if any(stream[i:i + 10] in K28_5 for i in range(1, 20)):
                    clean = False
        if clean:
            return value
    raise ValueError("no invalid code")
