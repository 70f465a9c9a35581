from . import words, lanes, pack, status, output, tx, link

__all__ = ["words", "lanes", "pack", "status", "output", "tx", "link"]
