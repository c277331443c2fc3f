"""Sample tracking after a restart: which banks complete, and their record flags."""

CHANNELS = 4
SAMPLES = 64


def track(frames, first_count=0, table_valid=True, stop=False):
    """Follow the frames that arrive after a restart.

    frames lists the words of each frame as delivered, counted from the word
    with adc_frame high (4 for a whole frame, fewer for one cut short, more
    when stray words follow). None stands for a conversion whose frame never
    came: the started banks are cut and a restart is armed, so tracking ends
    there and goes on with a new call after the restart. stop cuts the banks
    left open at the end, as a later restart, RUN low or a BIST halt does.

    Returns (records, drops). Each record is a dict with channel, count (bank
    count mod 4), cut, table_invalid and valid, in the order the banks end.
    """
    records = []
    drops = 0
    counts = [0] * CHANNELS
    bank_count = (first_count - 1) % 4
    k = SAMPLES - 1

    def close(channel, complete):
        records.append({
            "channel": channel,
            "count": bank_count,
            "cut": not complete,
            "table_invalid": not table_valid,
            "valid": complete and table_valid,
        })
        counts[channel] = 0

    for words in frames:
        if words is None:
            stop = True
            break
        if k == SAMPLES - 1:
            for channel in range(CHANNELS):
                if counts[channel]:
                    close(channel, False)
            bank_count = (bank_count + 1) % 4
            k = 0
        else:
            k += 1
        for channel in range(min(words, CHANNELS)):
            if k == SAMPLES - 1:
                close(channel, counts[channel] == SAMPLES - 1)
            else:
                counts[channel] += 1
        drops += max(words - CHANNELS, 0)

    if stop:
        for channel in range(CHANNELS):
            if counts[channel]:
                close(channel, False)
    return records, drops
