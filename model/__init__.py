"""Reference model of the Cuyo-SCE decompression engine."""

from .engine import Engine, OutputPacket
from .errors import CORRUPT, WINDOW, OFFSET, UNSUPPORTED, SEQUENCE, DecodeError

__all__ = [
    "Engine",
    "OutputPacket",
    "DecodeError",
    "CORRUPT",
    "WINDOW",
    "OFFSET",
    "UNSUPPORTED",
    "SEQUENCE",
]
