"""Error codes"""

CORRUPT = 1
WINDOW = 2
OFFSET = 3
UNSUPPORTED = 4
SEQUENCE = 5

NAMES = {
    CORRUPT: "CORRUPT",
    WINDOW: "WINDOW",
    OFFSET: "OFFSET",
    UNSUPPORTED: "UNSUPPORTED",
    SEQUENCE: "SEQUENCE",
}


class DecodeError(Exception):
    def __init__(self, code, reason):
        super().__init__(f"{NAMES[code]}: {reason}")
        self.code = code
        self.reason = reason
