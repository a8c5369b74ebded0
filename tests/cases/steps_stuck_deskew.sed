# A deskew that never discards a start word at a full buffer waits for ever after a core reset that took the start words of some lanes only
s/pop = present & (~start | deep);/pop = present \& ~start;/
