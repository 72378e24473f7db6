:orphan:

The review table, with the findings that stood here, is *Madagascar-DAQ: review table* (``doc/design_review.rst``).
