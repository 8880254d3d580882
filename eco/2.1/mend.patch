../1.3/mend.patch